# Hold in both modes with global-route parasitics, in release 2.1
#
# Release 2.0's pass (flow/compact/grt_post.tcl, 14 ps in both modes), then a second shift-mode pass in which the
# scan enable arrives 8 ps earlier. In release 2.0's routed layout before its Vt-swap pass, only 3 functional and
# 23 shift endpoints at FF were under 6 ps, and 13 of the shift ones were SE pins in u_mlse2 that had lost up to
# 14 ps to their routed scan-enable branches. A higher margin everywhere would buy little: 11,380 endpoints lay
# under 22 ps. The scan-enable branches get the 8 ps, and the Vt-swap pass (flow/compact_spare/vt_pass.tcl) takes
# the few others to 6 ps.
set grt_hold_margin 14
set scan_enable_extra 8

source flow/shift_hold.tcl
global_route -start_incremental
repair_hold_both_modes -global_routing $grt_hold_margin

# Scan enable
estimate_parasitics -global_routing
read_mode_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::core_outside -min -$scan_enable_extra [get_ports scan_en]
puts "Hold: shift mode, scan enable $scan_enable_extra ps early, before repair"
report_worst_slack -min -digits 2
repair_timing -hold -hold_margin $grt_hold_margin -verbose
puts "Hold: shift mode, scan enable $scan_enable_extra ps early, after repair"
report_worst_slack -min -digits 2
read_mode_sdc $::env(FLOW_SDC)

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
puts "Hold: after the pass in both modes, functional mode"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
