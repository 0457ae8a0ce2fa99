# Before the clock tree in the derivative: its padding for the legaliser, then the release's step
source flow/compact/padding.tcl
source flow/cts_pre.tcl
