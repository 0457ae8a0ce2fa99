# The patched database with the wires routed again by eco_reroute.tcl (as eco_finish.tcl does after the ECO's
# route), written as 6_1_fill.odb and 6_1_fill.def
source eco/sticky_lanes/wire_io.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
puts "ECO finish: [read_wires $block $::env(RESULTS_DIR)/eco_repair_wires.txt] routed nets given their wires"
check_placement
if {![design_is_routed]} {
    error "the spliced layout has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_repair.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
