# One corner of the flat design, timed against the built tree

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    error "CORNER is $corner, not SS or FF"
}
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_2*] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(DB)

# Clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Extracted parasitics, or before routing the flow's own estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    # Clock wires as the flow models them after the tree
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
