# Kearsarge-RX release 2.3: power recovery compact_lp. Release 2.1's flow (flow/compact_spare/config.mk, which
# includes release 2.0's and the release's settings) on release 2.3's own synthesis of the patched copy with the
# SRAM clock gates. Only the clock-tree hooks differ, because each SRAM's clock now comes from its own gate.

include flow/compact_spare/config.mk

export PRE_CTS_TCL = flow/compact_lp/cts_pre.tcl
export POST_CTS_TCL = flow/compact_lp/cts.tcl
