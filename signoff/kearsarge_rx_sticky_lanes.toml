# Kearsarge-RX release 1.1, the functional ECO sticky_lanes on the signed-off 1.0 layout: how it is judged against the
# same locked limits. The patched RTL, bench and model are the copy that make sticky-src writes.
include = "signoff/kearsarge_rx.limits.toml"
name = "kearsarge_rx-sticky_lanes"
design = "eco/sticky_lanes/design.json"
patience = 4

[vars]
variant = "sticky_lanes"

[files]
synth = "build/flow/results/asap7/kearsarge_rx/sticky_lanes/1_2_yosys.v"
odb = "build/flow/results/asap7/kearsarge_rx/$variant/6_final.odb"
gds = "build/flow/results/asap7/kearsarge_rx/$variant/6_final.gds"

# The ECO against the release 1.0 layout it starts from. Ports, pins, outline, the place of every cell and the clock
# tree stay as released; the 20 new flops join existing clock leaves, and the 22 gates of the old read-back cones
# that the patch left without loads are removed (ECO record, section Patch). Logic, netlist and base layers change by
# design. Two cells of the release on the read path from u_ahb.access_address[0], u_coef/_3493_ and place3562, are
# swapped from LVT to SLVT in place for setup (ECO record, section Timing); a swap keeps footprint, place and pins,
# changes none of the kept items, and so can't be listed under except, where a name that matches no change fails.
[frozen]
start = "build/flow/results/asap7/kearsarge_rx/eco_vt/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ahb/sticky[3]$_SDFF_PP0_", "u_ahb/sticky[4]$_SDFF_PP0_", "u_ahb/sticky[5]$_SDFF_PP0_",
    "u_ahb/sticky[6]$_SDFF_PP0_", "u_ahb/sticky[7]$_SDFF_PP0_", "u_ahb/sticky[8]$_SDFF_PP0_",
    "u_ahb/sticky[9]$_SDFF_PP0_", "u_ahb/sticky[10]$_SDFF_PP0_", "u_deskew_ctrl/sticky_set[3]$_SDFF_PP0_",
    "u_deskew_ctrl/sticky_set[4]$_SDFF_PP0_", "u_deskew_ctrl/sticky_set[5]$_SDFF_PP0_",
    "u_deskew_ctrl/sticky_set[6]$_SDFF_PP0_", "u_deskew_ctrl/sticky_set[7]$_SDFF_PP0_",
    "u_deskew_ctrl/sticky_set[8]$_SDFF_PP0_", "u_deskew_ctrl/sticky_set[9]$_SDFF_PP0_",
    "u_deskew_ctrl/sticky_set[10]$_SDFF_PP0_", "u_deskew_ctrl/starved[0]$_SDFF_PP0_",
    "u_deskew_ctrl/starved[1]$_SDFF_PP0_", "u_deskew_ctrl/starved[2]$_SDFF_PP0_",
    "u_deskew_ctrl/starved[3]$_SDFF_PP0_",
    "u_ahb/_2292_", "u_ahb/_2287_", "u_ahb/_2326_", "u_ahb/_2321_", "u_ahb/_2316_", "u_ahb/_2311_", "u_ahb/_2306_",
    "u_ahb/_2301_", "u_ahb/_2291_", "u_ahb/_2286_", "u_ahb/_2323_", "u_ahb/_2318_", "u_ahb/_2313_", "u_ahb/_2308_",
    "u_ahb/_2303_", "u_ahb/_2298_", "u_ahb/_2322_", "u_ahb/_2317_", "u_ahb/_2312_", "u_ahb/_2307_", "u_ahb/_2302_",
    "u_ahb/_2297_"
]
reason = "functional ECO sticky_lanes: new flops on existing core_clk leaves, gates left dead by the patch removed"

# Bounds of the ECO from its synthesized cone (ECO record, section Bounds): 109 gates and 20 flops of the changed
# cones, and one buffer for each of the 70 nets of the release that the cones read and that keep loads of the
# release; the nets routed by the ECO (its 328 touched nets and the 200 whose wires lay over a new cell) and the 22
# output nets of the removed gates
[[goal]]
figure = "cells_added"
max = 199

[[goal]]
figure = "nets_rerouted"
max = 550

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
files = ["build/eco/sticky_lanes/src/tb/kearsarge_rx_ctrl_tb.sv"]
plusargs = ["+test=registers", "+test=window", "+test=first_access", "+test=lane_reset", "+test=core_reset",
            "+test=hclk_reset", "+test=core_reset_sweep", "+test=core_reset_copy_sweep", "+test=min_resets +seed=1",
            "+test=min_resets +seed=2", "+test=handshake_sweep", "+test=second_load", "+test=sticky_w1c",
            "+test=sticky_clear_event", "+test=sticky_resets"]
