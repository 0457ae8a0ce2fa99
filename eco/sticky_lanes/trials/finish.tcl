# Trial 3: the patched database with the wires of a repair pass (eco_finish.tcl with its input and wires named by
# ECO_FINISH_IN and ECO_FINISH_WIRES), written as 6_1_fill.odb and 6_1_fill.def. Not in the flow.
source eco/sticky_lanes/wire_io.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FINISH_IN)
set block [ord::get_db_block]
puts "ECO finish: [read_wires $block $::env(RESULTS_DIR)/$::env(ECO_FINISH_WIRES)] routed nets given their wires"
check_placement
if {![design_is_routed]} {
    error "the spliced layout has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_[file rootname $::env(ECO_FINISH_WIRES)].log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
