# Outline from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cell area with every flop counted as its scan twin, since flow/scan.tcl swaps them after this step
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at 56% utilization inside a 1.4:1 die
set utilization 0.56
set aspect 1.4
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (aspect * H - 2 margin) (H - 2 margin) = core area, solved for the die height H
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Rows are 0.27 um and sites 0.054 um
set height [expr {round($height / 0.27) * 0.27}]
set width [expr {round($aspect * $height / 0.054) * 0.054}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Floorplan: cells %.1f um2 (as scan flops), macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {$utilization * 100}]]
puts [format "Floorplan: die %.3f x %.3f um, aspect %.3f, core %s" $width $height [expr {$width / $height}] $::env(CORE_AREA)]
