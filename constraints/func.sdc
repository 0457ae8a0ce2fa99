# Kearsarge-RX functional mode, in ps and fF

# core_clk
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 1999.6 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 60 [get_clocks lane_clk*]
set_clock_uncertainty -hold 10 [get_clocks lane_clk*]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins held in functional mode. The SI and SE checks of the scan flops stay timed, so the flow also repairs
# hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]
# Reset bypass off
set_case_analysis 0 [get_ports scan_mode]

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

# Lane inputs, source-synchronous, so timed from the lane clock at its pin
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 800 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -min 100 [get_ports lane_data$lane*]
}

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Decisions
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 425 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_data* dec_valid}]

# Scan ports, 40% of the period of the chain's clock
foreach chain {0 1 2 3} {
    set lane_outside [at_mean_arrival lane_clk$chain]
    set_input_delay {*}$lane_outside -max 800 [get_ports scan_in[$chain]]
    set_input_delay {*}$lane_outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$lane_outside -max 800 [get_ports scan_out[$chain]]
    set_output_delay {*}$lane_outside -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$hclk_outside -max 1600 [get_ports scan_in[4]]
set_input_delay {*}$hclk_outside -min 0 [get_ports scan_in[4]]
set_output_delay {*}$hclk_outside -max 1600 [get_ports scan_out[4]]
set_output_delay {*}$hclk_outside -min 0 [get_ports scan_out[4]]
foreach chain {5 6 7 8 9 10 11 12} {
    set_input_delay {*}$core_outside -max 377 [get_ports scan_in[$chain]]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core_outside -max 377 [get_ports scan_out[$chain]]
    set_output_delay {*}$core_outside -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max 377 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# Crossings between each lane and the core
foreach lane {0 1 2 3} {
    # Write pointer and buffer storage into the core, bounded for the Gray bus delay and spread
    set_max_delay 500 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Read pointer into the lane, bounded like the write pointer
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
