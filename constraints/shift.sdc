# Kearsarge-RX scan shift mode, in ps and fF. Every domain shifts its own chains at 100 MHz.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 60 [get_clocks lane_clk*]
set_clock_uncertainty -hold 10 [get_clocks lane_clk*]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan flops take SI, clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# Synchronized resets held inactive
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk hclk lane_clk*}]
set_load 4 [all_outputs]
set_load 10 [get_ports {hrdata* hreadyout hresp}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
# The SRAM views are typical only
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Every port on the tester's budget, 40% of the 10 ns cycle, from the mean arrival of its own clock
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# Lane inputs and the lane scan ports
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set lane_inputs [get_ports [list lane_data$lane* scan_in[$lane]]]
    set_input_delay {*}$lane_outside -max 4000 $lane_inputs
    set_input_delay {*}$lane_outside -min 0 $lane_inputs
    set_output_delay {*}$lane_outside -max 4000 [get_ports scan_out[$lane]]
    set_output_delay {*}$lane_outside -min 0 [get_ports scan_out[$lane]]
}

# AHB-Lite and the hclk scan ports
set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[4]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[4]}]
set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# Decisions, the core scan ports and the test controls
set core_inputs [get_ports {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_en scan_mode}]
set core_outputs [get_ports {dec_data* dec_valid scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Crossings between each lane and the core
foreach lane {0 1 2 3} {
    # Write pointer and buffer storage into the core, bounded as in functional mode
    set_max_delay 500 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Read pointer into the lane, bounded as in functional mode
    set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # Asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# AHB bridge: toggle request with held data one way, acknowledge and read data the other
set_max_delay 500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge and read data into the hclk domain
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Asynchronous resets into their two-flop synchronizers. Each takes a zero delay on its own domain's clock so
# that its paths have a start; the bound below then replaces every clock check on them. The delay is set on the
# ideal clock, so the bound counts from the pin: a reset has no clock of its own, and counted from the mean
# core_clk arrival (about 340 ps) it would leave core_rst_n 160 ps to reach the lane and hclk synchronizers.
foreach {reset clock} {core_rst_n core_clk lane_rst_n0 lane_clk0 lane_rst_n1 lane_clk1 lane_rst_n2 lane_clk2 lane_rst_n3 lane_clk3} {
    set_input_delay -clock $clock -max 0 [get_ports $reset]
    set_input_delay -clock $clock -min 0 [get_ports $reset]
    # Bounded like a crossing, so the first stage sees the edge within one cycle of any clock
    set_max_delay 500 -ignore_clock_latency -from [get_ports $reset]
    # Asynchronous input, so no hold relation
    set_false_path -hold -from [get_ports $reset]
}
