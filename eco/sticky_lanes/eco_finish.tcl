# The patched database with the ECO's routed wires, written as 6_1_fill.odb
source eco/sticky_lanes/wire_io.tcl
read_db $::env(RESULTS_DIR)/5_eco_placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
puts "ECO finish: [read_wires $block $::env(RESULTS_DIR)/eco_wires.txt] routed nets given their wires"

check_placement
if {![design_is_routed]} {
    error "the spliced layout has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
