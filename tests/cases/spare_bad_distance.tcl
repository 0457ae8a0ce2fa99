# Spare check bad case: the cluster whose loss leaves a cell farthest from the others is removed

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Cluster centres
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix]} {
        dict lappend boxes $prefix [$inst getBBox]
    }
}
set centres {}
foreach prefix [lsort [dict keys $boxes]] {
    set cells [dict get $boxes $prefix]
    set x0 [tcl::mathfunc::min {*}[lmap box $cells { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $cells { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $cells { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $cells { $box yMax }]]
    lappend centres $prefix [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# For each cluster, the farthest that a cell of its own would be from the next nearest
set loss [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set first 1e18
    set second 1e18
    foreach {prefix cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $first} {
            set second $first
            set first $distance
            set nearest $prefix
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {![dict exists $loss $nearest] || $second > [dict get $loss $nearest]} {
        dict set loss $nearest $second
    }
}
set victim ""
set worst -1
foreach prefix [lsort [dict keys $loss]] {
    if {[dict get $loss $prefix] > $worst} {
        set worst [dict get $loss $prefix]
        set victim $prefix
    }
}

# odb touches no dont_touch cell or net
set ties [list [$block findNet ${victim}_tie_lo] [$block findNet ${victim}_tie_hi]]
foreach net $ties {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[string match ${victim}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $ties {
    odb::dbNet_destroy $net
}
puts [format "Cluster %s removed, which leaves a cell %.2f um from the next" $victim [expr {$worst / $dbu}]]
