# Functional constraints with 30 fF of extra wire on bit 1 of lane 0's write pointer, for the Gray bus report
source constraints/func.sdc

set_load 30 [get_nets -of_objects [get_pins -of_objects [get_cells {u_eb0/write_gray[1]*}] -filter "name == QN"]]
