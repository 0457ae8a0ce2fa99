# Hold in both modes with global-route parasitics, in release 2.1
#
# As release 2.0's step (flow/compact/grt_post.tcl), with a larger margin. Release 2.1 keeps at least 5 ps of hold
# slack in both modes at every corner for a later metal-only change, which can't swap threshold voltage (Kearsarge-RX
# specification, section Spare cells). Release 2.0 repaired to 14 ps here and came out of detailed routing at
# -3.28 ps at FF, so the route took up to 17.3 ps from an endpoint repaired to its margin; 22 ps leaves about 5 ps
# after such a loss, and the Vt-swap pass (flow/compact_spare/vt_pass.tcl) mends the rest.
set grt_hold_margin 22

source flow/shift_hold.tcl
global_route -start_incremental
repair_hold_both_modes -global_routing $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
puts "Hold: after the pass in both modes, functional mode"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
