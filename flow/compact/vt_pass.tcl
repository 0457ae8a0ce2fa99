# Release 1.1's Vt-swap pass (eco/sticky_lanes/vt_pass.tcl: the setup swaps of setup_swap.tcl, then the release's
# hold swaps of flow/eco_vt.tcl), on the derivative's routed final database and its extracted parasitics. It
# writes 6_1_fill.odb of the compact_vt variant.
set in [open flow/eco_vt.tcl]
set script [read $in]
close $in
set count [regsub -all {\.\./eco/} $script {../compact/} script]
if {$count != 3} {
    error "flow/eco_vt.tcl names its input $count times, where 3 were expected"
}
set hook "source flow/shift_hold.tcl\n"
if {[string first $hook $script] < 0} {
    error "flow/eco_vt.tcl no longer sources flow/shift_hold.tcl, where the setup swaps go in"
}
set script [string map [list $hook "${hook}source eco/sticky_lanes/setup_swap.tcl\nsetup_swap_pass 5.0\n"] $script]
eval $script
