# Before global routing. The first route used M2 at 44% and M5 to M7 under 3%, and detailed routing then met
# 26,000 violations on M2 and M3. Less capacity on the lower layers moves the longer wires up. Set here, not in
# the platform's FASTROUTE_TCL, because the placer reads that one and would spread the cells.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
