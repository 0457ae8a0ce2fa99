# Functional ECO sticky_lanes on the signed-off 1.0 layout: the new logic, placed, clocked and stitched
#
# Reads the eco_vt variant's final database and the patch that cone_patch.py wrote (ECO_PATCH). New flops are scan
# flops on existing core_clk leaves, new gates take the sources that the patch names, the changed registers' D pins
# move to their new cones, and the gates that then drive nothing are removed. Only new cells are placed, every 1.0
# cell stays locked where it is. Writes 5_eco_placed.odb and .def, in which the touched nets have no wires, the
# nets to route again (eco_nets.txt), the chain list (scan_chains.txt) and a record of what changed
# (eco_record.txt), all in this variant's results folder.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco_vt/6_final.odb ../eco_vt/6_1_fill.sdc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/eco_record.txt w]
proc note {text} {
    puts "ECO: $text"
    puts $::record $text
}

# Every placed cell locked
set locked_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked_cells $inst 1
    }
}
global_route -start_incremental

set in [open $::env(ECO_PATCH)]
set patch [read $in]
close $in
set hookups [dict get $patch hookups]
set gates [dict get $patch gates]

set new_insts {}
set new_nets [dict create]
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

# New registers, as scan flops like every other (SDFH has only QN, as DFFHQN)
set new_flops {}
foreach hookup $hookups {
    lassign $hookup name pin change master
    if {$change ne "added"} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "new register $name is a $master, which has no scan twin here"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    lappend new_flops $flop
    lappend new_insts $flop
}
note "flops added: [llength $new_flops]"

# The net for a source of the patch
proc source_net {ref} {
    global block new_nets
    switch [lindex $ref 0] {
        new {
            set name [lindex $ref 1]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block "eco_sticky_lanes_net_[dict size $new_nets]"]
            }
            return [dict get $new_nets $name]
        }
        pin {
            lassign $ref kind inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "patch source $inst_name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${inst_name}_[string tolower $pin]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm [lindex $ref 1]] getNet]
            note "a new gate reads port [lindex $ref 1] directly"
            return $net
        }
        released {
            foreach name [lrange $ref 1 end] {
                set net [$block findNet $name]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            error "none of the released nets [lrange $ref 1 end] is in the layout"
        }
    }
    error "unknown patch source $ref"
}

# New gates
set gate_count 0
foreach gate $gates {
    lassign $gate synthesis_name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_sticky_lanes_$gate_count"]
    incr gate_count
    lappend new_insts $inst
    foreach connection $pins {
        lassign $connection pin ref
        set net [source_net $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}
note "gates added: $gate_count"

# Endpoints onto their new cones; the old cones' nets are kept for the sweep
set orphans {}
foreach hookup $hookups {
    lassign $hookup name pin change master ref
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        touch $old_net
        lappend orphans $old_net
    }
    set net [source_net $ref]
    $iterm connect $net
    touch $net
    note "endpoint $name/$pin ($change)"
}

# Gates left without loads, back from the old cones
set removed {}
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[catch {$net getName}]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend orphans $input
            touch $input
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    # Out of the locked list too: setting the status of a destroyed cell later corrupted the free list, and the
    # fillers placed next took over two live cells, so that the database no longer read back
    dict unset locked_cells $inst
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
note "gates removed: [llength $removed]"
foreach line $removed {
    note "  removed $line"
}

# New loads on a net that keeps loads of the release go behind a buffer beside its driver. Hung on directly, the
# new gates slowed the read path from u_ahb.access_address[0] through its fanout inverter by 52 ps at SS (4 of the
# response_data bits missed setup by up to 22.9 ps).
set buffered 0
set isolation_buffers {}
set source_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict lappend source_nets [$net getName] $iterm
    }
}
dict for {name new_loads} $source_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] in [lmap inst $new_insts {$inst getName}]} {
        continue
    }
    set old_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $new_loads} {
            incr old_loads
        }
    }
    if {$old_loads == 0} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_sticky_lanes_buffer_$buffered"]
    set buffer_net [odb::dbNet_create $block "eco_sticky_lanes_buffered_$buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    lappend isolation_buffers [list $buffer [$driver getInst]]
    lappend new_insts $buffer
    touch $buffer_net
    incr buffered
}
note "isolation buffers: $buffered"

# Placement: each new cell at the mean of the cells it connects to, a few rounds so that chains of new gates
# settle between their ends, then legalized with every 1.0 cell locked. An isolation buffer sits at its driver.
foreach inst $new_insts {
    $inst setLocation 0 0
}
set placed_once [dict create]
foreach pair $isolation_buffers {
    lassign $pair buffer driver_inst
    $buffer setLocation {*}[$driver_inst getLocation]
    dict set placed_once [$buffer getName] 1
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        if {[string match eco_sticky_lanes_buffer_* [$inst getName]]} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {$other_inst in $new_insts && ![dict exists $placed_once [$other_inst getName]]} {
                    continue
                }
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            dict set placed_once [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed_once [$inst getName]]} {
        error "new cell [$inst getName] connects to no placed cell"
    }
    $inst setPlacementStatus PLACED
}

# Fillers out of a window around each new cell, 5 um to either side and one row above and below, so that the
# legalizer finds room there; the rest of the release's fillers stay as they are
set row_y0 [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_y0) / $row_height}]
    foreach window_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        dict lappend windows $window_row [list [expr {[$box xMin] - 5000}] [expr {[$box xMax] + 5000}]]
    }
}
set removed_fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_y0) / $row_height}]
    if {![dict exists $windows $row]} {
        continue
    }
    foreach span [dict get $windows $row] {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
            lappend removed_fillers [$inst getName]
            dict unset locked_cells $inst
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            break
        }
    }
}
note "fillers removed around new cells: [llength $removed_fillers]"
foreach name $removed_fillers {
    note "  removed filler $name"
}
# Two free sites on each side of a new cell: abutted among the routed cells, the new AO222 cells in u_ahb left
# shorts on M2 and M3 that the router could not clear in twelve passes, with their neighbours' nets released.
foreach inst $new_insts {
    dpl::set_padding_inst $inst 2 2
}
detailed_placement
foreach inst $new_insts {
    dpl::set_padding_inst $inst 0 0
}
foreach inst [dict keys $locked_cells] {
    $inst setPlacementStatus PLACED
}

# The gaps around the new cells filled
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)

check_placement -verbose

# Clock leaves of core_clk that no clock gate drives: register count and centre
proc leaf_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict lappend leaves [$net getName] $inst
    }
}
set free_leaves [dict create]
dict for {name flops} $leaves {
    set net [$block findNet $name]
    if {[leaf_source $net] ne "core_clk"} {
        continue
    }
    dict set free_leaves $name $flops
}
note "free core_clk leaves: [dict size $free_leaves]"

# Scan chains of release 1.0, by flop
set chains [dict create]
set chain_clock [dict create]
set in [open $::env(ECO_CHAINS)]
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length} $line -> chain clock]} {
        dict set chain_clock $chain $clock
        dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
        dict lappend chains $chain $flop
    }
}
close $in

# Leaf and chain place of each new flop. A leaf takes a flop only below 40 registers and 28 ps of estimated slew at
# the slow corner with placement wires, the rule that built the tree. The flop goes between two flops of its leaf
# that follow each other in a core_clk chain with no cell between them, so that neither shift step crosses a
# branch of the tree, where skew would need hold buffers. Leaves whose centre lies within 30 um of the flop are
# tried by load, a register counting as 3 um.
estimate_parasitics -placement
proc leaf_slew {net_name} {
    set worst 0.0
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
        }
    }
    return $worst
}
set position [dict create]
dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] ne "core_clk"} {
        continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        dict set position [lindex $flops $index] [list $chain $index]
    }
}
set inserted [dict create]
foreach flop $new_flops {
    lassign [$flop getLocation] flop_x flop_y
    set candidates {}
    dict for {name members} $free_leaves {
        set count [llength $members]
        if {$count >= 40} {
            continue
        }
        set x 0
        set y 0
        foreach member $members {
            lassign [$member getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        set distance [expr {(abs($x / $count - $flop_x) + abs($y / $count - $flop_y)) / 1000.0}]
        if {$distance > 30} {
            continue
        }
        lappend candidates [list $name $count $distance [expr {$count + $distance / 3.0}]]
    }
    set chosen ""
    foreach candidate [lsort -real -index 3 $candidates] {
        lassign $candidate name count distance
        set members [dict get $free_leaves $name]
        # Links of the leaf: a flop and its successor, both on the leaf, the successor's SI on the flop's QN
        set link ""
        set best 1e12
        foreach member $members {
            set member_name [$member getName]
            if {![dict exists $position $member_name] || [dict exists $inserted $member_name]} {
                continue
            }
            lassign [dict get $position $member_name] chain index
            set next [$block findInst [lindex [dict get $chains $chain] [expr {$index + 1}]]]
            if {$next eq "NULL" || [[[$next findITerm CLK] getNet] getName] ne $name} {
                continue
            }
            if {[[$next findITerm SI] getNet] ne [[$member findITerm QN] getNet]} {
                continue
            }
            lassign [$member getLocation] member_x member_y
            set gap [expr {abs($member_x - $flop_x) + abs($member_y - $flop_y)}]
            if {$gap < $best} {
                set best $gap
                set link [list $member $next $chain $index]
            }
        }
        if {$link eq ""} {
            continue
        }
        set net [$block findNet $name]
        [$flop findITerm CLK] connect $net
        estimate_parasitics -placement
        set slew [leaf_slew $name]
        if {$slew > 28.0} {
            [$flop findITerm CLK] disconnect
            note "leaf $name refused [$flop getName]: [format %.1f $slew] ps"
            continue
        }
        set chosen [list $name $link $slew]
        break
    }
    if {$chosen eq ""} {
        error "no core_clk leaf within 30 um has room for [$flop getName]"
    }
    lassign $chosen name link slew
    lassign $link previous next chain index
    dict set free_leaves $name [concat [dict get $free_leaves $name] [list $flop]]
    touch [$block findNet $name]

    # Scan: previous QN to the new SI, the new QN to the next SI, and the enable of the next flop
    set shift_net [[$previous findITerm QN] getNet]
    [$flop findITerm SI] connect $shift_net
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "[$flop getName]_qn"]
        [$flop findITerm QN] connect $qn
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $qn
    set enable [[$next findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    foreach net [list $shift_net $qn $enable] {
        touch $net
    }
    set flops [dict get $chains $chain]
    set at [lsearch -exact $flops [$previous getName]]
    dict set chains $chain [linsert $flops [expr {$at + 1}] [$flop getName]]
    dict set inserted [$previous getName] 1
    note "flop [$flop getName] on leaf $name ([llength [dict get $free_leaves $name]] registers,\
          [format %.1f $slew] ps), chain $chain after [$previous getName]"
}

# Leaf loads after the ECO
set leaf_report {}
foreach flop $new_flops {
    set name [[[$flop findITerm CLK] getNet] getName]
    if {[lsearch -exact $leaf_report $name] < 0} {
        lappend leaf_report $name
    }
}
foreach name $leaf_report {
    note "leaf $name: [llength [dict get $free_leaves $name]] registers, [format %.1f [leaf_slew $name]] ps estimated"
}

# The chain list with the new lengths
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $out "# Chains from scan_in to scan_out after the ECO sticky_lanes. SDFH has only QN, so every flop inverts the shifted data."
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    puts $out "chain $chain clock [dict get $chain_clock $chain] length [llength $flops]"
    foreach flop $flops {
        puts $out "  $flop"
    }
}
close $out

# New cells join the supplies; guides for the touched nets
global_connect
global_route -end_incremental
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set out [open $::env(RESULTS_DIR)/eco_new_cells.txt w]
foreach inst $new_insts {
    puts $out [$inst getName]
}
close $out
set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        puts $out $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
close $out
note "nets touched: [dict size $touched]"
note "cells added: [llength $new_insts] ([llength $new_flops] flops)"
close $record

write_db $::env(RESULTS_DIR)/5_eco_placed.odb
write_def $::env(RESULTS_DIR)/5_eco_placed.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_placed.sdc
