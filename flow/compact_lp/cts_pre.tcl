# Before the clock tree in release 2.3: release 2.0's padding for the legaliser, then the SRAM clocks held off the
# tree as in the release (flow/cts_pre.tcl). Each SRAM's clock now comes from its own clock gate (the power patch),
# so the pin that is held off is the macro's, on its gated net, and the gate's clock pin stays a sink of the register
# tree. flow/compact_lp/cts.tcl joins the macro again and balances its branch.
source flow/compact/padding.tcl

set block [ord::get_db_block]
set ::sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set ::sram_gated_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 950 "SRAM [$inst getName] is not clocked by a clock gate of its own"
    }
    if {[llength [$net getITerms]] != 2} {
        utl::error FLW 951 "the gated clock of SRAM [$inst getName] has [expr {[llength [$net getITerms]] - 1}] loads"
    }
    # The gate drives the macro's 25 fF clock pin, which an x1 gate takes about 150 ps to charge at SS, so it is
    # sized up to x4 and is SLVT like the tree's buffers. It stands beside the macro's clock pin, outside the macro,
    # and the legaliser finds it a site after the tree.
    set gate [$driver getInst]
    $gate swapMaster $::sram_gate_master
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set gate_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2000 : [$box xMax] + 2000}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    lappend ::sram_gated_clocks $pin $net
    $pin disconnect
}
puts "CTS: [expr {[llength $::sram_gated_clocks] / 2}] gated SRAM clock pins held off the tree, their gates beside them"

# The release's step finds no SRAM clock pin on a net now, and holds none off
set ::sram_clocks {}
set_wire_rc -clock -layer M5
