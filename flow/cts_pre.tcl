# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the flops. Their clock pins
# are taken off here and joined to the register tree in flow/cts.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}
puts "CTS: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins held off the tree"

# Clock wires are modelled on M5, where the tree is routed
set_wire_rc -clock -layer M5
