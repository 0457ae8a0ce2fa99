# Kearsarge-RX derivative compact (release 2.0): the release 1.1 function in a die of 24,000 um2 or less.
# Every setting is the release's (flow/config.mk) but for those below.

include flow/config.mk

# Its own pinned thread count. The Makefile runs one detailed route at a time, so the derivative may take more
# threads than the released chain's 8 while the machine's 15 cores hold a little other work.
export NUM_CORES = 12

# Outline typed from the die goal, pins in the released order
export PRE_FLOORPLAN_TCL = flow/compact/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/compact/pin_place.tcl

# Placement: standard cells fill about 64% of the rows outside the SRAMs and their halos at the floorplan (52% in
# the release), so the target density is set a little above that, and cells are spread evenly over the core.
export PLACE_DENSITY = 0.70
# Padding by cell type, wherever the legaliser runs
export PRE_DETAIL_PLACE_TCL = flow/compact/padding.tcl
export PRE_CTS_TCL = flow/compact/cts_pre.tcl

# Global route: capacity and hold margin of the derivative
export PRE_GLOBAL_ROUTE_TCL = flow/compact/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/compact/grt_post.tcl
