# SRAM placement
#
# The traceback banks stand in two rows at the east, lanes 0 and 1 flush north and lanes 2 and 3 flush south.
# A lane's two banks face each other across its channel, and rd_out lies at the channel's end on the middle
# corridor. The coefficient SRAM stands flush north, west of the banks, with its pins facing west.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set banks [dict create]
set coef_ram ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32" && [regexp {u_tb(\d)/u_bank(\d)/u_ram$} [$inst getName] -> lane bank]} {
        dict set banks $lane $bank $inst
    } elseif {$master eq "fakeram_256x64" && [string match */u_coef_ram/u_ram [$inst getName]]} {
        set coef_ram $inst
    }
}
if {[dict size $banks] != 4 || $coef_ram eq ""} {
    utl::error FLW 910 "Expected eight traceback banks and one coefficient SRAM, found [dict size $banks] lanes of banks"
}

# x is on the site grid. The pins sit on the M4 track grid (0.048 um) when an upright macro's origin is on it.
# A flipped one (MX, R180) needs the origin 0.024 um off it, because the pins are 0.060 um from its edge.
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    set grid [expr {0.048 * $dbu}]
    set x [expr {int(round($x * $dbu))}]
    set offset [expr {$orient in {MX R180} ? $grid / 2 : 0}]
    set y [expr {int(floor(($y * $dbu - $offset) / $grid) * $grid + $offset)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Macro: %-24s %-5s at %.3f %.3f" [$inst getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Widths rounded up to whole sites (0.054 um), so every macro lands on the site grid from the core's east edge
proc width_in_sites {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {ceil([[$inst getMaster] getWidth] / (0.054 * $dbu)) * 0.054}]
}
set bank_width [width_in_sites [dict get $banks 0 0]]
set bank_height [expr {double([[[dict get $banks 0 0] getMaster] getHeight]) / $dbu}]
set channel 11.988
set pair_width [expr {2 * $bank_width + $channel}]

# Rows of banks: lanes 0 and 1 north, lanes 2 and 3 south, the second lane of each row at the east edge
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
foreach {lane row_y west_orient east_orient} [list 0 $north_y MY R0 1 $north_y MY R0 2 $south_y R180 MX 3 $south_y R180 MX] {
    set pair_x [expr {$core_right - (2 - $lane % 2) * $pair_width}]
    place_sram [dict get $banks $lane 0] $pair_x $row_y $west_orient
    place_sram [dict get $banks $lane 1] [expr {$pair_x + $bank_width + $channel}] $row_y $east_orient
}

# Coefficient SRAM against the west side of the north row
set coef_width [width_in_sites $coef_ram]
place_sram $coef_ram [expr {$core_right - 2 * $pair_width - $coef_width}] [expr {$core_top - $bank_height}] R0

# Halos, as DEF gives them: the keep-out width on each side. The tap cell step also cuts the rows there.
set halo [expr {int(1.0 * $dbu)}]
foreach inst [concat {*}[lmap lane {0 1 2 3} { dict values [dict get $banks $lane] }] $coef_ram] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
