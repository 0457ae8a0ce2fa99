# Flow settings that route signals on M8, above the specification's M7. The floorplan check must reject them.
export MAX_ROUTING_LAYER = M8
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
