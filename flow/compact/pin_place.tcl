# Pin placement of the derivative compact, after the SRAMs
#
# Each pin is first given the place that the released rules give it against this die, its SRAMs and the logic it
# serves (flow/pin_place.tcl: lanes at the middle of their quarter of the west edge, the AHB bus centred 20 um west
# of the coefficient SRAM, decisions in the corridor, core_clk at the middle of the south edge, hclk under the
# bridge, the core scan chains at the middle of their strips). In the smaller die some of these places change
# their order along the south edge: the bridge moves west of the middle, and the first core strip's pins fall
# among the lane chains' pins. The released order on each edge is read from the released floorplan database
# (RELEASED_PINS_DB), and each pin is then moved east (or north) just far enough to keep it: walking an edge in the
# released order, a pin stands at its own place or one pitch past the pin before it, whichever is further.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Wanted places: name -> {edge position}
set ::compact_want [dict create]
proc want_pin {name edge position} {
    dict set ::compact_want $name [list $edge $position]
}

set pitch 0.48
foreach lane {0 1 2 3} {
    set centre [expr {$height * (7 - 2 * $lane) / 8.0}]
    want_pin lane_clk$lane west $centre
    want_pin lane_rst_n$lane west [expr {$centre + 13 * $pitch}]
    for {set bit 0} {$bit < 12} {incr bit} {
        want_pin "lane_data$lane\[[expr {12 + $bit}]\]" west [expr {$centre + ($bit + 1) * $pitch}]
        want_pin "lane_data$lane\[$bit\]" west [expr {$centre - (12 - $bit) * $pitch}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set coef_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
        set coef_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
set ahb_pins [list hresetn hsel hwrite hready]
foreach {bus bits} {htrans 2 hsize 3 haddr 12 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend ahb_pins "$bus\[$bit\]"
    }
}
lappend ahb_pins hreadyout hresp
set ahb_centre [expr {$coef_left - 20.0}]
set pitch 0.336
set x [expr {$ahb_centre - [llength $ahb_pins] * $pitch / 2}]
foreach pin $ahb_pins {
    want_pin $pin north $x
    set x [expr {$x + $pitch}]
}

set pitch 0.48
set y [expr {$height / 2 + 4 * $pitch}]
foreach pin {dec_valid dec_data[7] dec_data[6] dec_data[5] dec_data[4] dec_data[3] dec_data[2] dec_data[1] dec_data[0]} {
    want_pin $pin east $y
    set y [expr {$y - $pitch}]
}

want_pin core_clk south [expr {$width / 2}]
want_pin core_rst_n south [expr {$width / 8}]
want_pin scan_en south [expr {$width / 2 + 1.0}]
want_pin scan_mode south [expr {$width / 2 + 1.5}]
want_pin hclk south $ahb_centre
foreach chain {0 1 2 3} {
    want_pin "scan_in\[$chain\]" south [expr {4.0 + 2.0 * $chain}]
    want_pin "scan_out\[$chain\]" south [expr {4.5 + 2.0 * $chain}]
}
want_pin "scan_in\[4\]" south [expr {$ahb_centre + 1.0}]
want_pin "scan_out\[4\]" south [expr {$ahb_centre + 1.5}]
set strip [expr {$width / 8}]
foreach chain {5 6 7 8 9 10 11 12} {
    set x [expr {($chain - 5 + 0.5) * $strip}]
    want_pin "scan_in\[$chain\]" south [expr {$x - 3.0}]
    want_pin "scan_out\[$chain\]" south [expr {$x + 3.0}]
}

# The released order on each edge
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $::env(RELEASED_PINS_DB)
set released [[$released_db getChip] getBlock]
set released_die [$released getDieArea]
set order [dict create west {} east {} north {} south {}]
foreach bterm [$released getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$released_die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$released_die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$released_die yMax]} {
        set edge north
    } else {
        set edge south
    }
    set along [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    dict lappend order $edge [list [$bterm getName] $along]
}

# Gaps between neighbours: the released pitch on each edge
set gap [dict create west 0.48 east 0.48 north 0.336 south 0.5]
set moved 0
set placed 0
dict for {edge pins} $order {
    set previous -1e9
    foreach entry [lsort -real -index 1 $pins] {
        set name [lindex $entry 0]
        if {![dict exists $::compact_want $name]} {
            utl::error FLW 920 "Released pin $name has no place in the derivative's rules"
        }
        lassign [dict get $::compact_want $name] wanted_edge position
        if {$wanted_edge ne $edge} {
            utl::error FLW 921 "Pin $name is on the $edge edge in the release and on the $wanted_edge edge here"
        }
        set kept [expr {max($position, $previous + [dict get $gap $edge])}]
        if {$kept > $position + 1e-6} {
            puts [format "Pins: %-14s %s edge, moved from %.3f to %.3f um to keep the released order" \
                      $name $edge $position $kept]
            incr moved
        }
        set limit [expr {$edge in {west east} ? $height : $width}]
        if {$kept > $limit - 1.0} {
            utl::error FLW 922 "Pin $name would stand at $kept um, past the end of the $edge edge"
        }
        if {$edge eq "north" && $kept > $coef_left - 0.5 && $kept < $coef_right + 0.5} {
            utl::error FLW 923 "North pin $name would stand over the coefficient SRAM"
        }
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $kept] -pin_size {0.096 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $width $kept] -pin_size {0.096 0.024} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $kept $height] -pin_size {0.024 0.096} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $kept 0] -pin_size {0.024 0.096} -force_to_die_boundary }
        }
        set previous $kept
        incr placed
    }
}
if {$placed != [dict size $::compact_want]} {
    utl::error FLW 924 "Placed $placed pins of [dict size $::compact_want]"
}
puts "Pins: $placed placed in the released order, $moved moved from their own place to keep it"
