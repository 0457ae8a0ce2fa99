# Outline of the derivative compact, typed from its die goal
#
# The goal is a die of 24,000 um2 or less at the released aspect of 1.4:1. With rows of 0.27 um, sites of
# 0.054 um and the released 1.08 um margin, 476 rows give the largest such die: core height 476 x 0.27 =
# 128.520 um, die height 130.680 um, die width 1.4 x 130.680 = 182.952 um (3,388 sites), 23,908 um2. 477 rows
# would need a width of 183.330 um, not on the site grid, and 478 rows give 24,106 um2. Utilization is the result,
# reported here as flow/floorplan.tcl reports it (flops counted as their scan twins).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set rows 476
set margin 1.08
set core_height [expr {$rows * 0.27}]
set height [expr {$core_height + 2 * $margin}]
set width [expr {round(1.4 * $height / 0.054) * 0.054}]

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
set core_area [expr {($width - 2 * $margin) * $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Floorplan: cells %.1f um2 (as scan flops), macros %.1f um2, core %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "Floorplan: die %.3f x %.3f um (%.1f um2), aspect %.4f, core %s" $width $height \
    [expr {$width * $height}] [expr {$width / $height}] $::env(CORE_AREA)]
