# Timing of a placed or later database at both corners, with the paths that the design review named
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
    # One read for each corner: read once, the fast corner's hold came out a few ps off sign-off's
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(TIMING_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# Whole design
proc worst {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack]
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts "setup WNS slow [worst slow max] ps"
report_tns -max -digits 1
puts "hold WNS fast [worst fast min] ps"
puts "hold WNS slow [worst slow min] ps"
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
    set path [find_timing_paths -scenes slow -path_delay max -to [get_clocks $clock] -sort_by_slack]
    if {[llength $path]} {
        puts "setup WNS slow to $clock [format %.1f [get_property [lindex $path 0] slack]] ps"
    }
}

# Review paths: add-compare-select, traceback SRAM read and pointer chain, FFE adder tree
proc worst_through {label pins} {
    set paths [find_timing_paths -scenes slow -path_delay max -through $pins -sort_by_slack]
    if {[llength $paths]} {
        puts "$label: slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
        report_checks -scenes slow -path_delay max -through $pins -format end -group_path_count 1
    }
}
worst_through "add-compare-select" [get_pins -hierarchical u_mlse*/state_metric*]
worst_through "traceback" [get_pins -hierarchical u_tb*/*]
worst_through "FFE adder tree" [get_pins -hierarchical u_ffe*/tree_save*]
worst_through "FFE final add" [get_pins -hierarchical u_ffe*/sum_y*]
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes slow -path_delay max
