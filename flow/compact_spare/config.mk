# Kearsarge-RX release 2.1: the derivative compact (release 2.0) with a spare-cell fabric. Every setting is release
# 2.0's (flow/compact/config.mk, which includes flow/config.mk) but for those below. The variant starts from release
# 2.0's floorplan database, so its outline, pins, SRAM places and power grid are 2.0's.

include flow/compact/config.mk

# After global placement: the spare clusters, then the scan chains, which take the spare flops
export POST_GLOBAL_PLACE_TCL = flow/compact_spare/place_post.tcl

# Hold after global routing: release 2.0's pass, then the scan-enable branches with 8 ps more, toward the 5 ps that
# the layout keeps for a later metal-only change
export POST_GLOBAL_ROUTE_TCL = flow/compact_spare/grt_post.tcl
