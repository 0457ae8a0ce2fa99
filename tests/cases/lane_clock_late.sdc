# Functional constraints with 300 fF of extra wire on the lane 0 clock leaf in front of the write pointer, for the
# clock report
source constraints/func.sdc

set_load 300 [get_nets -of_objects [get_pins -of_objects [get_cells {u_eb0/write_gray[1]*}] -filter "name == CLK"]]
