# Release 2.1's Vt-swap pass (flow/compact_spare/vt_pass.tcl: the setup swaps, then the hold swaps to a 6 ps margin)
# on the final database of the routed ECO (compact_lp_eco) and its extracted parasitics. It writes 6_1_fill.odb of
# the compact_lp_vt variant.
set in [open flow/compact_spare/vt_pass.tcl]
set script [read $in]
close $in
set count [regsub -all {\{\.\./compact_spare/\}} $script {{../compact_lp_eco/}} script]
if {$count != 1} {
    error "flow/compact_spare/vt_pass.tcl names its input $count times, where once was expected"
}
eval $script
