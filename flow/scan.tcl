# Scan insertion by odb. Sourced after the floorplan, where every flop becomes a scan flop, after global
# placement, where the chains are stitched by location, and after the clock tree, where they are stitched again
# by leaf.

set block [ord::get_db_block]
set db [ord::get_db]

# The port or instance that drives a net, looking back through buffers, inverters and clock gates
proc net_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [net_source [[$inst findITerm A] getNet]]
    }
    if {[regexp {^ICG} $master]} {
        return [net_source [[$inst findITerm CLK] getNet]]
    }
    return [list inst $inst]
}

# The clock gate above a flop, through the buffers of the tree
proc clock_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc clock_of {flop} {
    lassign [net_source [[$flop findITerm CLK] getNet]] kind name
    if {$kind eq "port"} {
        return $name
    }
    return ""
}

# Plain flops are left only before the swap
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}

if {$plain_flops > 0} {
    # Scan flops in place of the plain ones. SDFH has only QN, like DFFHQN, so the data keeps its polarity.
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm D] connect $data
        [$flop findITerm SE] connect $scan_enable
        if {$output ne "NULL"} {
            [$flop findITerm QN] connect $output
        }
        incr swapped
    }
    puts "Scan: $swapped flops swapped to SDFH"

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            utl::warn FLW 901 "[$inst getName] ($master) has no scan twin and stays out of the chains"
        }
    }
    return
}

# A synchronizer's first stage: the first register of a synchronizer wrapper, or a flop fed through buffers
# from another clock's flop or from an asynchronous reset
proc is_first_stage {flop} {
    if {[regexp {sync[^/]*/stage1} [$flop getName]]} {
        return 1
    }
    lassign [net_source [[$flop findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return [expr {$source in {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}
                      || ($source eq "hresetn" && [clock_of $flop] ne "hclk")}]
    }
    return [expr {$kind eq "inst" && [is_scan_flop $source] && [clock_of $source] ne [clock_of $flop]}]
}

# Its second stage: the first flop that its QN reaches through at most two gates, such as a reset gate
proc second_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isOutputSignal] || $inst eq $flop} {
                    continue
                }
                if {[is_scan_flop $inst]} {
                    if {[[$load getMTerm] getName] eq "D" && [clock_of $inst] eq [clock_of $flop]} {
                        return $inst
                    }
                } elseif {![[$inst getMaster] isBlock] && ![regexp {^ICG} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

# Flops by clock, and each first stage paired with its second, which follows it in the chain
set flops_of [dict create]
set second_of [dict create]
set second_stages {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend flops_of [clock_of $inst] $inst
    }
}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![is_first_stage $inst]} {
        continue
    }
    set second [second_stage $inst]
    if {$second eq "" || $second in $second_stages || [is_first_stage $second]} {
        utl::warn FLW 903 "[$inst getName] has no second stage of its own; it may not end a chain"
        continue
    }
    dict set second_of $inst $second
    lappend second_stages $second
}
puts "Scan: [dict size $second_of] synchronizer first stages, each followed by its second stage"

# Chains 0 to 3 on the lane clocks, 4 on hclk, 5 to 12 on core_clk in strips of equal count from west to east
set chains [dict create]
foreach lane {0 1 2 3} {
    dict set chains $lane [dict get $flops_of lane_clk$lane]
}
dict set chains 4 [dict get $flops_of hclk]
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $flops_of core_clk]]
set strip [expr {int(ceil([llength $core_flops] / 8.0))}]
foreach chain {5 6 7 8 9 10 11 12} {
    set first [expr {($chain - 5) * $strip}]
    dict set chains $chain [lrange $core_flops $first [expr {$first + $strip - 1}]]
}
if {[dict exists $flops_of ""]} {
    utl::warn FLW 902 "[llength [dict get $flops_of {}]] scan flops reach no clock port and stay out of the chains"
}

# Each chain runs north along the west half of its flops and back south along the east half, since its pins
# are on the south edge. The flops behind one clock gate, and after the tree those on one free leaf, travel as
# a group at their centre, so that a shift step seldom crosses between branches of the clock tree, where the
# skew would call for hold buffers.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Chains from scan_in to scan_out. SDFH has only QN, so every flop inverts the shifted data."
dict for {chain members} $chains {
    set members [lmap flop $members { if {$flop in $second_stages} continue; set flop }]
    set units {}
    set gated [dict create]
    set leaf_y [dict create]
    foreach flop $members {
        set clock_net [[$flop findITerm CLK] getNet]
        set gate [clock_gate_of $flop]
        if {$gate ne ""} {
            dict lappend gated $gate $flop
        } elseif {[llength [$clock_net getBTerms]]} {
            lappend units [list {*}[$flop getLocation] [list $flop]]
        } else {
            dict lappend gated [$clock_net getName] $flop
        }
        dict lappend leaf_y [$clock_net getName] [lindex [$flop getLocation] 1]
    }
    dict for {name flops} $gated {
        set x 0
        set y 0
        foreach flop $flops {
            lassign [$flop getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        lappend units [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $flops]
    }
    dict for {name ys} $leaf_y {
        dict set leaf_y $name [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach unit [concat [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]] \
                         [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]] {
        # Within a gate's group, leaf by leaf
        set direction [expr {[lindex $unit 0] < [lindex [lindex $by_x $half] 0] ? "-increasing" : "-decreasing"}]
        set flops [lsort $direction -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
            [lindex $unit 2]]
        set flops [lsort $direction -command [list apply {{leaf_y a b} {
            expr {[dict get $leaf_y [[[$a findITerm CLK] getNet] getName]] - [dict get $leaf_y [[[$b findITerm CLK] getNet] getName]]}
        }} $leaf_y] $flops]
        foreach flop $flops {
            lappend order $flop
            if {[dict exists $second_of $flop]} {
                lappend order [dict get $second_of $flop]
            }
        }
    }

    # An unpaired first stage must not end the chain
    if {[is_first_stage [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set flop [lindex $order $index]
            if {![is_first_stage $flop] && $flop ni $second_stages} {
                set order [concat [lreplace $order $index $index] [list $flop]]
                break
            }
        }
    }

    # scan_in, through its port buffer if it has one, to the first SI, and each QN to the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$previous getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $output
        }
        set previous $output
    }

    # The last QN takes over scan_out. The port keeps the buffers that serve it alone; where it shares a net with
    # functional loads, such as the old last flop's QN after repair, only the port moves, so that no functional
    # load follows the chain. A tie cell that held the port low is removed once it drives nothing.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set branch $port
    set end_net [$port getNet]
    while {[set driver [$end_net getFirstOutput]] ne "NULL"
           && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
           && [llength [$end_net getITerms]] + [llength [$end_net getBTerms]] == 2} {
        set branch [[$driver getInst] findITerm A]
        set end_net [$branch getNet]
    }
    if {$end_net ne $previous} {
        $branch connect $previous
        set old_driver [$end_net getFirstOutput]
        if {[llength [$end_net getITerms]] <= 1 && [llength [$end_net getBTerms]] == 0} {
            if {$old_driver ne "NULL" && [regexp {^TIE} [[[$old_driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$old_driver getInst]
            }
            if {$old_driver eq "NULL" || [regexp {^TIE} [[[$old_driver getInst] getMaster] getName]]} {
                odb::dbNet_destroy $end_net
            }
        }
    }

    set clock [clock_of [lindex $order 0]]
    puts $report "chain $chain clock $clock length [llength $order]"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
    puts "Scan: chain $chain on $clock, [llength $order] flops"
}
close $report

# Buffers that fed only a moved SI now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
if {$removed} {
    puts "Scan: $removed buffers left without loads removed"
}

# Buffers added by this stage's timing-driven passes onto the supplies
global_connect
