# Slew, setup and hold ECO on release 2.4's routed database
#
# With the routed wires extracted, one lane's FIFO read-pointer net (a BUFx10 driving 109 loads over about 10 um)
# came out at 402 ps of slew at SS against the 320 ps limit, and setup 0.1 ps above release 2.1's floor. This stage
# reads the final database with its extracted parasitics at both corners, repairs slew, then setup to a 40 ps margin,
# then hold in both modes and on the scan outputs, places only the new and resized cells, and routes every signal
# wire again from its global-route guide. It writes 6_1_fill.odb of the compact_lp_eco variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../compact_lp/6_final.odb ../compact_lp/6_final.sdc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/../compact_lp/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
puts "ECO: before"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
report_check_types -max_slew -max_capacitance -violators -digits 1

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

repair_design -verbose
repair_timing -setup -setup_margin 40 -verbose
source flow/shift_hold.tcl
repair_hold_both_modes "" 10

# The project's own corner check reads the shift SDC before the parasitics, so the reference pin of each port budget
# is chosen from unloaded clock wires. On the routed database the pin that it chose for core_clk arrives at 201.32 ps
# at FF, where the pin chosen with the parasitics arrives at 166.54 ps, so it read scan_out[11] at -4.34 ps of hold
# and this session at +30.44 ps. The scan outputs get 35 ps of extra hold requirement here, so that both readings
# keep the margin.
read_mode_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_output_delay {*}[at_mean_arrival core_clk] -min -35 [get_ports {scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}[at_mean_arrival hclk] -min -35 [get_ports {scan_out[4]}]
foreach lane {0 1 2 3} {
    set_output_delay {*}[at_mean_arrival lane_clk$lane] -min -35 [get_ports scan_out[$lane]]
}
puts "Hold: scan outputs with 35 ps more, before repair"
report_worst_slack -min -digits 2
repair_timing -hold -hold_margin 10 -verbose
puts "Hold: scan outputs with 35 ps more, after repair"
report_worst_slack -min -digits 2
read_mode_sdc $::env(FLOW_SDC)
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

# The wires of every net that a new or resized cell joins are routed again, and only those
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

# Every signal wire, clock nets included, is routed again from its guide, as release 1.1's hold ECO does
# (flow/eco_hold.tcl). Routing only the touched nets stood at 1,749 violations after three passes and stopped with
# DRT-1231 on two untouched scan pins in u_mlse1; routing also the nets of the 1,610 cells within 2 um of a new cell
# went from 3,757 to 1,816 and stood at 1,789 (run record Relock mend, section Routed ECO). Most of those were metal
# spacing on M1 and M2 around the wires already in the database, which the router did not repair.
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

puts "ECO: after, with the extracted parasitics of the old wires and estimated wires on the new nets"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# The flow's own route arguments, with its cap on the passes (DETAILED_ROUTE_ARGS from the makefile)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    {*}$::env(DETAILED_ROUTE_ARGS)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
