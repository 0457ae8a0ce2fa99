# The release's Vt-swap pass (flow/eco_vt.tcl), unchanged but for its input, the ECO's routed and repaired database
# and its extracted parasitics in place of the hold ECO's, and for the setup swaps of setup_swap.tcl, which run
# first, on the functional mode's SDC that the database is loaded with. It writes 6_1_fill.odb of this variant.
set in [open flow/eco_vt.tcl]
set script [read $in]
close $in
set count [regsub -all {\.\./eco/} $script {../sticky_lanes_repair/} script]
if {$count != 3} {
    error "flow/eco_vt.tcl names its input $count times, where 3 were expected"
}
set hook "source flow/shift_hold.tcl\n"
if {[string first $hook $script] < 0} {
    error "flow/eco_vt.tcl no longer sources flow/shift_hold.tcl, where the setup swaps go in"
}
set script [string map [list $hook "${hook}source eco/sticky_lanes/setup_swap.tcl\nsetup_swap_pass 5.0\n"] $script]
eval $script
