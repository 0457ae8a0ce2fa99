# Spare-cell fabric, placed after global placement and before the scan chains are stitched

namespace eval spare {
    variable pitch 16200
    # First grid point from the core's corner, in x and y: a cluster of 81 sites then centres on each point, and a
    # pair of rows meets at it
    variable offset {8127 8100}
    variable reach 16200
    # Type, tie (lo, hi or none) and row (lower 0, upper 1), west to east. The site left free after each flop is
    # the derivative's flop padding, which the cluster keeps itself since it is fixed before the legaliser runs.
    variable cells {
        {SDFHx1 lo 0} {NAND2x1 hi 0} {NAND2x1 hi 0} {NOR2x1 lo 0} {NOR2x1 lo 0} {AOI22x1 hi 0} {OAI22x1 lo 0}
        {INVx2 lo 0} {INVx2 lo 0} {TIEHIx1 none 0}
        {SDFHx1 lo 1} {AOI21x1 hi 1} {OAI21x1 lo 1} {AO22x1 hi 1} {XNOR2x1 lo 1} {BUFx4 lo 1} {BUFx2 lo 1}
        {TIELOx1 none 1}
    }
}

proc spare::setup {} {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable site_width
    variable row_height
    variable core_x
    variable core_y
    variable rows_at
    variable fixed_at
    variable width
    variable clusters {}
    variable supplies [dict create]

    # The supply nets, which the cells' supply pins join here: odb connects no pin of a dont_touch instance, and
    # global_connect passes over those instances without a word
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            dict lappend supplies [$net getSigType] $net
        }
    }
    foreach type {POWER GROUND} {
        if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
            utl::error FLW 944 "Spares: expected one $type net, found\
                [expr {[dict exists $supplies $type] ? [llength [dict get $supplies $type]] : 0}]"
        }
    }

    set core [$block getCoreArea]
    set core_x [$core xMin]
    set core_y [$core yMin]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]

    # Row segments by row index: {x0 x1 orient}
    set rows_at [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set index [expr {($y - $core_y) / $row_height}]
        dict lappend rows_at $index [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
    }
    # Fixed standard cells (taps) by row index
    set fixed_at [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        set index [expr {([$box yMin] - $core_y) / $row_height}]
        dict lappend fixed_at $index [list [$box xMin] [$box xMax]]
    }

    # Width of each cell and of each row of the cluster, in sites, with the free site after each flop
    variable widths {}
    set width {0 0}
    foreach cell $spare::cells {
        lassign $cell type tie half
        set master [$db findMaster ${type}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            utl::error FLW 940 "Spares: no master ${type}_ASAP7_75t_L"
        }
        set sites [expr {[$master getWidth] / $site_width}]
        if {$type eq "SDFHx1"} {
            incr sites
        }
        lappend widths $sites
        lset width $half [expr {[lindex $width $half] + $sites}]
    }
    set width [tcl::mathfunc::max {*}$width]
}

# Free intervals {x0 x1} of row index, less fixed cells and placed clusters
proc spare::free_intervals {index} {
    variable rows_at
    variable fixed_at
    if {![dict exists $rows_at $index]} {
        return {}
    }
    set free {}
    foreach segment [dict get $rows_at $index] {
        lappend free [lrange $segment 0 1]
    }
    set blocked {}
    if {[dict exists $fixed_at $index]} {
        set blocked [dict get $fixed_at $index]
    }
    foreach box $blocked {
        lassign $box bx0 bx1
        set next {}
        foreach interval $free {
            lassign $interval x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend next $interval
                continue
            }
            if {$bx0 > $x0} {
                lappend next [list $x0 $bx0]
            }
            if {$bx1 < $x1} {
                lappend next [list $bx1 $x1]
            }
        }
        set free $next
    }
    return $free
}

proc spare::intersect {a b} {
    set out {}
    foreach ia $a {
        foreach ib $b {
            set x0 [expr {max([lindex $ia 0], [lindex $ib 0])}]
            set x1 [expr {min([lindex $ia 1], [lindex $ib 1])}]
            if {$x1 > $x0} {
                lappend out [list $x0 $x1]
            }
        }
    }
    return $out
}

# The cells of a cluster whose lower-left corner is at (x0, row): {x half} for each cell, west to east in each
# row, with a cell moved east past any fixed cell in its way; "" where a row ends first
proc spare::layout_at {x0 row} {
    variable site_width
    variable widths
    set free [list [spare::free_intervals $row] [spare::free_intervals [expr {$row + 1}]]]
    set cursor [list $x0 $x0]
    set places {}
    foreach cell $spare::cells w $widths {
        set half [lindex $cell 2]
        set x [lindex $cursor $half]
        set span [expr {$w * $site_width}]
        set placed 0
        foreach interval [lindex $free $half] {
            lassign $interval a b
            if {$b <= $x} {
                continue
            }
            set x [expr {max($x, $a)}]
            if {$x + $span <= $b} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            return ""
        }
        lappend places [list $x $half]
        lset cursor $half [expr {$x + $span}]
    }
    return [list $places [tcl::mathfunc::max {*}$cursor]]
}

# The legal place nearest to the centre point (cx, cy): {row places centre_x}, the cluster's cells spread over no
# more than 20 sites beyond its width
proc spare::legal_place {cx cy} {
    variable site_width
    variable row_height
    variable core_x
    variable core_y
    variable width
    set span [expr {$width * $site_width}]
    set target_row [expr {int(round(double($cy - $core_y) / $row_height)) - 1}]
    set nominal [expr {$core_x + int(round(double($cx - $span / 2.0 - $core_x) / $site_width)) * $site_width}]
    set best {}
    set best_cost 1e18
    for {set step 0} {$step < 400} {incr step} {
        if {$step * $row_height > $best_cost} {
            break
        }
        foreach row [lsort -unique [list [expr {$target_row - $step}] [expr {$target_row + $step}]]] {
            set dy [expr {abs($core_y + ($row + 1) * $row_height - $cy)}]
            if {$dy >= $best_cost || [spare::free_intervals $row] eq "" || [spare::free_intervals [expr {$row + 1}]] eq ""} {
                continue
            }
            for {set shift 0} {$shift <= 400} {incr shift} {
                if {$shift * $site_width + $dy > $best_cost + $span} {
                    break
                }
                foreach x0 [lsort -unique [list [expr {$nominal - $shift * $site_width}] [expr {$nominal + $shift * $site_width}]]] {
                    set layout [spare::layout_at $x0 $row]
                    if {$layout eq ""} {
                        continue
                    }
                    lassign $layout places x1
                    if {$x1 - $x0 > $span + 20 * $site_width} {
                        continue
                    }
                    set centre [expr {($x0 + $x1) / 2.0}]
                    set cost [expr {abs($centre - $cx) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $places $centre]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "Spares: no legal place near ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}]) um"
    }
    return $best
}

# Creates a cluster near (cx, cy) on the given clock port; returns its centre
proc spare::create {cx cy clock kind} {
    variable block
    variable db
    variable site_width
    variable row_height
    variable core_x
    variable core_y
    variable rows_at
    variable fixed_at
    variable width
    variable clusters
    variable supplies

    lassign [spare::legal_place $cx $cy] row places centre_x
    set x0 [lindex [lindex $places 0] 0]
    set column [expr {($x0 - $core_x) / $site_width}]
    set prefix "spare_${column}_${row}"
    set clock_net [[$block findBTerm $clock] getNet]

    set count [dict create]
    set made [dict create]
    set extent {}
    foreach cell $spare::cells place $places {
        lassign $cell type tie half
        lassign $place x
        set master [$db findMaster ${type}_ASAP7_75t_L]
        set n [expr {[dict exists $count $type] ? [dict get $count $type] : 0}]
        dict set count $type [expr {$n + 1}]
        set inst [odb::dbInst_create $block $master "${prefix}_${type}_$n"]
        set index [expr {$row + $half}]
        set orient [lindex [lindex [dict get $rows_at $index] 0] 2]
        # A flipped row's cells take its orientation; the location is the lower-left of the placed box
        $inst setOrient [expr {$orient eq "MX" ? "MX" : "R0"}]
        $inst setLocation $x [expr {$core_y + $index * $row_height}]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                $iterm connect [dict get $supplies $type]
            }
        }
        dict lappend made $tie $inst
        set sites [expr {[$master getWidth] / $site_width}]
        if {$type eq "SDFHx1"} {
            incr sites
        }
        dict lappend fixed_at $index [list $x [expr {$x + $sites * $site_width}]]
    }
    # Ties
    set lo_net [odb::dbNet_create $block "${prefix}_tie_lo"]
    set hi_net [odb::dbNet_create $block "${prefix}_tie_hi"]
    foreach inst [dict get $made none] {
        if {[string match *TIELO* [[$inst getMaster] getName]]} {
            [$inst findITerm L] connect $lo_net
        } else {
            [$inst findITerm H] connect $hi_net
        }
    }
    foreach tie {lo hi} net [list $lo_net $hi_net] {
        foreach inst [dict get $made $tie] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                [$inst findITerm D] connect $net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect [spare::scan_enable_near $inst $clock]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
    }
    # dont_touch once connected: gates, ties and the tie nets. The flops stay free, which the tree builder needs.
    foreach tie {lo hi none} {
        foreach inst [dict get $made $tie] {
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $lo_net setDoNotTouch 1
    $hi_net setDoNotTouch 1
    set centre [list $centre_x [expr {$core_y + ($row + 1) * $row_height}]]
    lappend clusters [list $prefix $clock $kind {*}$centre]
    return $centre
}

# The scan-enable net of the nearest functional scan flop on the same clock port
proc spare::scan_enable_near {flop clock} {
    variable flops_of
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 1e18
    foreach other [dict get $flops_of $clock] {
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance && [[$other findITerm SE] getNet] ne "NULL"} {
            set best_distance $distance
            set best $other
        }
    }
    return [[$best findITerm SE] getNet]
}

proc spare::centroid {flops} {
    set x 0
    set y 0
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Manhattan distance from (x, y) to the nearest cluster centre
proc spare::distance {x y} {
    variable clusters
    set distance 1e18
    foreach cluster $clusters {
        lassign $cluster name clock kind cx cy
        set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
    }
    return $distance
}

# Parts {y a b} of the rows' centre lines that no cluster reaches
proc spare::gaps {} {
    variable clusters
    variable rows_at
    variable core_y
    variable row_height
    variable reach
    set gaps {}
    dict for {index segments} $rows_at {
        set y [expr {$core_y + $index * $row_height + $row_height / 2}]
        set covered {}
        foreach cluster $clusters {
            lassign $cluster name clock kind cx cy
            set left [expr {$reach - abs($y - $cy)}]
            if {$left >= 0} {
                lappend covered [list [expr {$cx - $left}] [expr {$cx + $left}]]
            }
        }
        set covered [lsort -real -index 0 $covered]
        foreach segment $segments {
            lassign $segment a b
            set x $a
            foreach interval $covered {
                lassign $interval c d
                if {$c > $x} {
                    break
                }
                set x [expr {max($x, $d)}]
            }
            # The first uncovered stretch of the segment, if any; the next call finds the rest
            if {$x < $b} {
                set next $b
                foreach interval $covered {
                    lassign $interval c d
                    if {$c > $x && $c < $next} {
                        set next $c
                    }
                }
                lappend gaps [list $y [expr {int(ceil($x))}] [expr {int(floor($next))}]]
            }
        }
    }
    return $gaps
}

proc spare::build {} {
    variable block
    variable pitch
    variable offset
    variable reach
    variable core_x
    variable core_y
    variable rows_at
    variable row_height
    variable site_width
    variable clusters
    variable flops_of

    spare::setup

    # Functional scan flops by the clock port that drives them, through buffers only
    set flops_of [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set driver_inst [$driver getInst]
            set input [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
            set net [[$driver_inst findITerm $input] getNet]
        }
        if {$net ne "NULL"} {
            dict lappend flops_of [[lindex [$net getBTerms] 0] getName] $inst
        }
    }

    # Grid clusters, where a grid point lies on a row
    set core [$block getCoreArea]
    for {set gx [expr {$core_x + [lindex $offset 0]}]} {$gx < [$core xMax]} {incr gx $pitch} {
        for {set gy [expr {$core_y + [lindex $offset 1]}]} {$gy < [$core yMax]} {incr gy $pitch} {
            set index [expr {($gy - $core_y) / $row_height}]
            set on_row 0
            if {[dict exists $rows_at $index]} {
                foreach segment [dict get $rows_at $index] {
                    if {$gx >= [lindex $segment 0] && $gx < [lindex $segment 1]} {
                        set on_row 1
                    }
                }
            }
            if {$on_row} {
                spare::create $gx $gy core_clk grid
            }
        }
    }
    set grid_count [llength $clusters]

    # A cluster at each elastic buffer's lane-clock flops, two at the west and east halves of the AHB bridge
    foreach lane {0 1 2 3} {
        set flops [lmap flop [dict get $flops_of lane_clk$lane] {
            expr {[string match "u_eb$lane/*" [$flop getName]] ? $flop : [continue]}
        }]
        if {[llength $flops] == 0} {
            utl::error FLW 942 "Spares: no lane_clk$lane flop in u_eb$lane"
        }
        spare::create {*}[spare::centroid $flops] lane_clk$lane domain
    }
    set ahb [lmap flop [dict get $flops_of hclk] {
        expr {[string match "u_ahb/*" [$flop getName]] ? $flop : [continue]}
    }]
    set ahb [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ahb]
    set half [expr {[llength $ahb] / 2}]
    spare::create {*}[spare::centroid [lrange $ahb 0 [expr {$half - 1}]]] hclk domain
    spare::create {*}[spare::centroid [lrange $ahb $half end]] hclk domain

    # Clusters off the grid until the distance rule holds. A cell's centre lies on its row's centre line, and the
    # points of that line within reach of a cluster form one interval per cluster, so the rule holds exactly where
    # those intervals cover the row.
    while {[llength [set gaps [spare::gaps]]]} {
        # The gap point farthest from every cluster, sampled every 2 sites along each gap
        set worst -1
        foreach gap $gaps {
            lassign $gap y a b
            for {set x $a} {$x <= $b} {incr x [expr {2 * $site_width}]} {
                set distance [spare::distance $x $y]
                if {$distance > $worst} {
                    set worst $distance
                    set point [list $x $y]
                }
            }
            set distance [spare::distance $b $y]
            if {$distance > $worst} {
                set worst $distance
                set point [list $b $y]
            }
        }
        spare::create {*}$point core_clk added
        if {[spare::distance {*}$point] > $reach} {
            utl::error FLW 943 "Spares: the cluster added for ([join $point {, }]) does not reach it"
        }
    }
    set farthest 0
    dict for {index segments} $rows_at {
        set y [expr {$core_y + $index * $row_height + $row_height / 2}]
        foreach segment $segments {
            foreach x [lrange $segment 0 1] {
                set farthest [expr {max($farthest, [spare::distance $x $y])}]
            }
        }
    }

    set by_kind [dict create]
    set by_clock [dict create]
    foreach cluster $clusters {
        dict incr by_kind [lindex $cluster 2]
        dict incr by_clock [lindex $cluster 1]
    }
    set cells [expr {[llength $clusters] * [llength $spare::cells]}]
    puts "Spares: [llength $clusters] clusters ([dict get $by_kind grid] on the grid, [dict get $by_kind domain] for\
          the lane clocks and hclk, [expr {[dict exists $by_kind added] ? [dict get $by_kind added] : 0}] added off\
          the grid), $cells cells, [expr {2 * [llength $clusters]}] flops"
    puts "Spares: clusters by clock: $by_clock"
    puts [format "Spares: every row point within %.1f um of a cluster centre (row ends up to %.2f um)" \
              [expr {$reach / 1000.0}] [expr {$farthest / 1000.0}]]
}

spare::build
