# The patched layout with the ECO's routed nets spliced in: fillers back, supplies joined, written as 6_1_fill.odb
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_spliced.def
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
    error "the spliced layout has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
