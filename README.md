# Kearsarge-RX

Kearsarge-RX is the receive equalizer and detector of a subsea laser modem ASIC. It takes four PAM4 lanes of 24-bit
words, each on its own recovered 500 MHz clock, aligns them on a training marker, equalizes each lane with a 6-tap
fractionally spaced FFE and two Volterra terms, and detects the symbols with a four-state MLSE and segment traceback.
A shared LMS engine adapts the equalizers, and firmware loads kernel sets over AHB-Lite. The four lanes leave as one
8-bit bonded group per core cycle, 8 Gb/s in all. The target is ASAP7 at 1.0625 GHz with nine SRAM macros.

The block is **not signed off**. The RTL, both testbenches and the flow through global placement pass in CI. The
layout has been taken through the clock tree and global route; detailed routing, GDS and the full sign-off run are
still to come (see Status).

![Layout after global route](runs/layout.png)

After global route at commit 5ecf8dd: FFEs in light blue, MLSEs in dark blue, traceback in green, elastic buffers and
deskew at the west edge, LMS engine in pink, AHB bridge and copy engine in brown, SRAMs in grey.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 7,990 Mb/s | 8,000 Mb/s | signoff bench, commit 5ecf8dd |
| Setup at SS, func, placement (ideal clocks) | >= -47 ps (trial) | +88.2 ps, TNS 0 | `make timing-report`, commit dfebb71 |
| Setup at SS, func, global route | >= 0 | -14.6 ps, TNS -17.5 ps (all on the core_rst_n bound) | flow report, commit 5ecf8dd |
| Hold at FF, global route | >= 0 | +5.0 ps | flow report, commit 5ecf8dd |
| Add-compare-select at SS (placement) | met | +160.5 ps | `make timing-report`, commit dfebb71 |
| Traceback at SS (placement) | met | +235.3 ps | same |
| FFE tree at 12 taps (placement) | met | +103.3 ps | same, with `FFE_TAPS` = 12 |
| Cells (synthesized) | <= 156,000 (1.5 x 104,000) | 82,744 | ORFS synthesis, commit dfebb71 |
| Utilization at floorplan | 56% | 56.0% | `make check-floorplan`, commit 5ecf8dd |
| Aspect | 1.4 | 1.400 (198.8 x 142.0 um) | same |
| Global-route overflow | 0 | 0 | commit 5ecf8dd |
| Detailed-route violations | 0 | 26,392 after the first pass (run stopped) | commit 5ecf8dd |
| Coverage, lines / branches | >= 90% / 90% | 99.7% / 98.0% | signoff coverage, CI trial at 5ecf8dd |
| Mutants, all / control | >= 85% / 70% | 96.7% / 85.0% | signoff mutants, CI trial at 5ecf8dd |
| core_clk insertion / skew at SS | <= 350 / 80 ps | 425.4 / 131.3 ps | `make clock-report`, global-route database, 5ecf8dd |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 162.7 to 169.8 / 19.3 to 20.2 ps | same |
| Gray buses, delay / spread at SS | <= 500 / 100 ps | 145.5 / 22.8 ps (seven buses; lane 0 read pointer not measured) | `make gray-report`, same database, placement wires |
| Gray buses, delay / spread at FF | <= 500 / 100 ps | 77.7 / 12.1 ps (same seven) | same |
| SLVT share | <= 32% | 15.7% | `make vt-report`, same database |
| Scan shift, 13 chains | no error | no error | `make scan-sim`, first clock-tree database |
| Static IR drop | <= 3% per rail | not yet run | |

The Gray bus, clock and SLVT figures come from the global-route database with placement-estimated wires, not from a
routed and extracted layout, so they are provisional. SRAM-based figures (power, IR drop) rest on typical-only SRAM views and are estimates.

## Status

Closed: specification, interface and review table; reference model; RTL of every unit at `FFE_TAPS` = 6 (82,744
cells, the nearest to the planned 52,000 within 6 to 12); main bench (11 runs) and control bench (12 runs) passing;
four-state simulation; constraints for both modes; floorplan, macro, pin, grid and scan scripts; placed timing within
the trial target; CI.

Open, each with its figure in `signoff/pending`: `core_clk` insertion and skew (the SRAM clock pins share two leaf
nets), the `core_rst_n` bound into the lane and hclk synchronizers, the unbuffered `scan_en` net, the Gray bus report
on lane 0's read pointer, detailed routing (26,392 violations after the first pass, mostly M2 and M3, with M5 to M7
nearly empty), GDS, IR drop and the full `signoff run`. RTL freeze has not been declared. The level is flat, so its
sign-off timing is the flat timing.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/kearsarge_rx.toml --only lock,design,bench,coverage,mutants`, the control
bench, the four-state simulation and its failing case, the flow through global placement with its checks, and
`signoff run --early` on the placed database. It took 17.4 minutes on 15 cores on a clean clone of commit 5ecf8dd. `make signoff` runs every stage to GDS, then every
`signoff` check and the project's own checks (`make own-signoff`); it takes hours and runs outside CI.

## Tools

`signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform files are read in place and
never copied.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | main and control testbenches, four-state bench, SRAM and clock-gate simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the project's own checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS settings and hooks by stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
