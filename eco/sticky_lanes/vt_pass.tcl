# The release's Vt-swap pass (flow/eco_vt.tcl), unchanged but for its input: the ECO's routed database and its
# extracted parasitics in place of the hold ECO's. It writes 6_1_fill.odb of this variant.
set in [open flow/eco_vt.tcl]
set script [read $in]
close $in
set count [regsub -all {\.\./eco/} $script {../sticky_lanes_route/} script]
if {$count != 3} {
    error "flow/eco_vt.tcl names its input $count times, where 3 were expected"
}
eval $script
