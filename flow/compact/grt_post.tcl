# Hold in both modes with global-route parasitics, in the derivative
#
# As flow/grt_post.tcl, with the margin that the routed release 1.0 layout needed. There the pass repaired both
# modes to 10 ps, and the routed, extracted layout still had one endpoint at -3.4 ps at FF (u_tb0/decision_valid to
# a scan input in u_mlse1), so detailed routing took up to 13.4 ps from an endpoint repaired to its margin. The
# derivative repairs to 14 ps, so that the fix after detailed routing is small and needs no full reroute.
set grt_hold_margin 14

source flow/shift_hold.tcl
global_route -start_incremental
repair_hold_both_modes -global_routing $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
puts "Hold: after the pass in both modes, functional mode"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
