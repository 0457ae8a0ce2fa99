# SLVT share of the standard cells, and utilization

set limit 32.0

# A DEF, such as a test case, is read with the platform's LEFs
if {[file extension $::env(DB)] eq ".def"} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_def $::env(DB)
} else {
    read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Logic cells by threshold voltage; taps, fill and decaps are physical only and left out
set counts [dict create LVT 0 SLVT 0 RVT 0]
set cell_area 0.0
set macro_area 0.0
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default {
            puts "MISS: [$inst getName] is a [$master getName], of no known threshold voltage"
            incr unknown
        }
    }
}

set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
if {$cells == 0} {
    puts "MISS: no standard cells in $::env(DB)"
    exit 1
}
set core [$block getCoreArea]
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] / $dbu * [$core dy] / $dbu)}]
puts "cells $cells"
dict for {vt count} $counts {
    puts "cells_$vt $count"
}
puts [format "slvt_share_pct %.2f" $share]
puts [format "utilization_pct %.2f" $utilization]

if {$share > $limit} {
    puts [format "MISS: SLVT share %.2f%%, limit %.0f%%" $share $limit]
    exit 1
}
exit [expr {$unknown > 0}]
