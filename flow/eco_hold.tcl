# Hold ECO on the routed design
#
# The flow repairs hold at global route with estimated wires. With the routed wires extracted, a few fast-corner
# paths, mostly scan shift steps and scan inputs, come out a few picoseconds short. This stage reads the final
# database with its extracted parasitics at both corners, adds delay buffers where hold is missed, places only the
# new cells, routes only the nets that they touch, and fills again. It writes 6_1_fill.odb of the eco variant,
# whose final report and GDS the stock steps then make.

source $::env(SCRIPTS_DIR)/load.tcl
# The base variant's final database, read from this variant's results folder
load_design ../base/6_final.odb ../base/6_final.sdc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
puts "ECO: before"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Only new and resized cells may move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Every port that switches meets a buffer. The scan ports meet their first and last flops directly, since the
# chains are stitched after the placement repair that buffers ports.
set clocks {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clocks} {
        continue
    }
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
        set buffered 1
        foreach iterm [$net getITerms] {
            if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
    } else {
        set driver [$net getFirstOutput]
        set buffered [expr {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
                            && [llength [$net getITerms]] == 1}]
    }
    if {$buffered} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_$port_buffers]
    set new_net [odb::dbNet_create $block port_buffer_net_$port_buffers]
    if {$direction eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
    } else {
        $bterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
global_connect
puts "ECO: $port_buffers port buffers"

# Slew at the fast corner, whose limits the slow-corner repair did not see, then hold
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set resized {}
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $old_insts [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lappend resized $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net that a new or resized cell joins are routed again
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && $inst ni $resized} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: $added cells added or resized ([llength $resized] resized), [dict size $touched] nets touched"
global_route -end_incremental

# Every signal wire is routed again from the guides. Routing only the touched nets stopped in the router's third
# pass with DRT-1231 (no access point) on a scan-enable pin that the ECO had not touched.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $destroyed nets to route again from their guides"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
