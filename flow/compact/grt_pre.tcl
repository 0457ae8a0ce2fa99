# Before global routing, in the derivative. The release's adjustments (flow/grt_pre.tcl: M2 0.60, M3 0.55,
# M4 0.40, M5 to M7 0.20) left M5 to M7 at 6.3%, 4.4% and 0.1% of their capacity after global route. With 15% less
# area the same wires need the upper layers, so M3 and M4 give up a further 0.05 and 0.10 of their capacity and M5
# to M7 keep more of theirs. M2 keeps the release's value: detailed routing needs it for pin access.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.60
set_global_routing_layer_adjustment M4 0.50
set_global_routing_layer_adjustment M5-M7 0.10

# The legaliser runs again after the hold repair
source flow/compact/padding.tcl
