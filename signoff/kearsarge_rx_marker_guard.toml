# Kearsarge-RX release 2.2: the metal-only ECO marker_guard on release 2.1. A lane's marker detector matches only once
# its history holds 15 symbols popped since its last reset. The patched copy that make marker-src writes (release
# 1.1's copy with the patches of eco/marker_guard), judged against the same locked limits and release 2.1's goals.
include = "signoff/kearsarge_rx.limits.toml"
name = "kearsarge_rx-marker_guard"
design = "eco/marker_guard/design.json"
patience = 4

[vars]
variant = "marker_guard"

# Equivalence against the patched copy's resynthesis, with release 1.1's settings
[files]
synth = "build/flow/results/asap7/kearsarge_rx/marker_guard/1_2_yosys.v"
odb = "build/flow/results/asap7/kearsarge_rx/$variant/6_final.odb"
gds = "build/flow/results/asap7/kearsarge_rx/$variant/6_final.gds"

# A metal-only change of release 2.1's signed-off layout: the guard is made of spare cells that keep their masters and
# places, so every cell, fill included, stays where it was, and the clock tree and the layers below M1 are kept
[frozen]
start = "build/flow/results/asap7/kearsarge_rx/compact_spare_vt/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 2.2: metal-only ECO marker_guard in release 2.1's spare cells"

# Release 2.1's goals: the derivative's outline and the hold slack that a later metal-only change can spend
[[goal]]
figure = "die_area_um2"
max = 24000

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# No cell added, removed, resized or moved: only metal and via masks change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Set before the route (run record ECO marker_guard, section Bounds): the 120 nets that the patch touches (72 new, 16
# scan-output nets of the used flops, 20 tie nets, 12 nets of release 2.1 that the guard reads), 24 for hold repair
# (up to eight spare buffers or inverter pairs, three nets each) and 120 for the nets that the repair rounds release
[[goal]]
figure = "nets_rerouted"
max = 264

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, behind tb_bank and coef_ram
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# The AHB slave takes a transfer on htrans[1] alone (NONSEQ or SEQ), as the interface document states
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: NONSEQ and SEQ both have htrans[1] high and are handled alike; IDLE and BUSY both take no transfer and get a zero-wait OKAY"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.write_gray*", "u_eb*.read_gray*", "u_eb*.read_binary"]
reason = "Gray pointers of the elastic buffers; synthesis merges the top Gray bit of the read pointer with its binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle*", "u_ahb.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the AHB handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn_hclk"]
modes = ["func"]
reason = "hresetn, registered in hclk, into its two-flop synchronizer in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_eb*.word_slot[*].data"]
to = ["u_deskew*.word_slot[*].data"]
reason = "elastic buffer words, written in the lane domain and read in core_clk only where the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_valid", "u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data", "u_ahb.request_config"]
reason = "AHB request held in hclk, taken in core_clk when the synchronized request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data"]
to = ["u_ahb.read_response"]
reason = "read data held in core_clk, taken in hclk when the synchronized acknowledge toggle arrives"

# Control testbench: registers, AHB responses and resets
[[extra_bench]]
top = "kearsarge_rx_ctrl_tb"
files = ["build/eco/marker_guard/src/tb/kearsarge_rx_ctrl_tb.sv"]
plusargs = ["+test=registers", "+test=window", "+test=first_access", "+test=lane_reset", "+test=core_reset",
            "+test=hclk_reset", "+test=core_reset_sweep", "+test=core_reset_copy_sweep", "+test=min_resets +seed=1",
            "+test=min_resets +seed=2", "+test=handshake_sweep", "+test=second_load", "+test=sticky_w1c",
            "+test=sticky_clear_event", "+test=sticky_resets"]
