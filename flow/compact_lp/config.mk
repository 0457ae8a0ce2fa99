# Kearsarge-RX release 2.3: power recovery compact_lp. Release 2.1's flow (flow/compact_spare/config.mk, which
# includes release 2.0's and the release's settings) on release 2.3's own synthesis of the patched copy with the
# SRAM clock gates. Only the clock-tree hooks differ, because each SRAM's clock now comes from its own gate.

include flow/compact_spare/config.mk

export PRE_CTS_TCL = flow/compact_lp/cts_pre.tcl
export POST_CTS_TCL = flow/compact_lp/cts.tcl

# Setup is repaired to 20 ps above the clock at the tree and at global route. Release 2.3 keeps 27.3 ps of setup at
# sign-off for a later spare gate, and routed setup has come out 20 to 25 ps better than at global route (release
# 2.1: +27.2 ps there, +50.9 ps at sign-off). With no margin the reference run of release 2.3 reached only +1.4 ps at
# global route, on an LMS engine path behind a 55-load buffer.
export SETUP_SLACK_MARGIN = 20
