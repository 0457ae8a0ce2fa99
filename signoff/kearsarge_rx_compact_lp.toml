# Kearsarge-RX release 2.4: power recovery compact_lp with the relock mend, a new mask set of the compact die. Release
# 2.2's function with the power patch, which gates each SRAM's clock with its chip enable, and the relock mend, which
# empties the deskew queues at every return to search (the patched copy that make lp-src writes), in release 2.0's
# outline, pins and power grid with a complete spare fabric, judged against the same locked limits, release 2.1's
# goals, a setup floor and a power goal. No [power] key is set here beyond the locked limits, so the workload, corner
# and SRAM estimates are release 2.2's and the figures compare.
include = "signoff/kearsarge_rx.limits.toml"
name = "kearsarge_rx-compact_lp"
design = "flow/compact_lp/design.json"
patience = 4

[vars]
# compact_lp_vt is the layout that is signed off: the flow's final layout after release 2.1's Vt-swap pass
variant = "compact_lp_vt"

# Equivalence against release 2.4's own synthesis of the patched copy, with release 1.1's settings
[files]
synth = "build/flow/results/asap7/kearsarge_rx/compact_lp/1_2_yosys.v"
odb = "build/flow/results/asap7/kearsarge_rx/$variant/6_final.odb"
gds = "build/flow/results/asap7/kearsarge_rx/$variant/6_final.gds"

# Chip integration keeps release 2.2's abstract: release 2.0's outline, pin places and pin order, which release 2.2
# kept in turn
[frozen]
start = "build/flow/results/asap7/kearsarge_rx/compact/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 2.3 and 2.4: new mask sets of the compact die with release 2.0's outline and pins"

# The derivative's outline
[[goal]]
figure = "die_area_um2"
max = 24000

# Hold slack that a later metal-only change can spend (specification, section Spare cells)
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Setup floor: release 2.1's measured cost of a spare gate 16.2 um from its net, so that a later metal-only change
# still has the margin that release 2.1 planned for it
[[goal]]
figure = "setup_slack_ns"
min = 0.0273

# Power on release 2.2's workload, corner, period and SRAM estimates (specification, section Power recovery
# compact_lp); the SRAM part of the figure is an estimate from the macro views
[[goal]]
figure = "power_mw"
max = 70.0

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
files = ["build/compact_lp/src/tb/kearsarge_rx_ctrl_tb.sv"]
plusargs = ["+test=registers", "+test=window", "+test=first_access", "+test=lane_reset", "+test=core_reset",
            "+test=hclk_reset", "+test=core_reset_sweep", "+test=core_reset_copy_sweep", "+test=min_resets +seed=1",
            "+test=min_resets +seed=2", "+test=handshake_sweep", "+test=second_load", "+test=sticky_w1c",
            "+test=sticky_clear_event", "+test=sticky_resets"]
