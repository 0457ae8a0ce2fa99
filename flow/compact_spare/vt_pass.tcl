# Release 1.1's Vt-swap pass, as release 2.0 runs it (flow/compact/vt_pass.tcl: the setup swaps of
# eco/sticky_lanes/setup_swap.tcl, then the hold swaps of flow/eco_vt.tcl), on release 2.1's routed final database
# and its extracted parasitics, with a hold margin of 6 ps in place of 2 ps: release 2.1 keeps at least 5 ps in
# both modes at every corner. It writes 6_1_fill.odb of the compact_spare_vt variant.
set in [open flow/eco_vt.tcl]
set script [read $in]
close $in
set count [regsub -all {\.\./eco/} $script {../compact_spare/} script]
if {$count != 3} {
    error "flow/eco_vt.tcl names its input $count times, where 3 were expected"
}
if {[regsub {\nset vt_margin 2\.0\n} $script "\nset vt_margin 6.0\n" script] != 1} {
    error "flow/eco_vt.tcl no longer sets its margin to 2.0 ps"
}
set hook "source flow/shift_hold.tcl\n"
if {[string first $hook $script] < 0} {
    error "flow/eco_vt.tcl no longer sources flow/shift_hold.tcl, where the setup swaps go in"
}
set script [string map [list $hook "${hook}source eco/sticky_lanes/setup_swap.tcl\nsetup_swap_pass 5.0\n"] $script]
eval $script
