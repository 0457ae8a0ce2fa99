# Kearsarge-RX

Kearsarge-RX is the receive equalizer and detector of a subsea laser modem ASIC. It takes four PAM4 lanes of 24-bit
words, each on its own recovered 500 MHz clock, aligns them on a training marker, equalizes each lane with a 6-tap
fractionally spaced FFE and two Volterra terms, and detects the symbols with a four-state MLSE and segment traceback.
A shared LMS engine adapts the equalizers, and firmware loads kernel sets over AHB-Lite. The four lanes leave as one
8-bit bonded group per core cycle, 8 Gb/s in all. The target is ASAP7 at 1.0625 GHz with nine SRAM macros.

The block is **not signed off**. The RTL, both testbenches and the flow through global placement pass in CI. Clock
tree, routing and the full sign-off run are in progress (see Status).

![Placed layout](runs/trial_placement.png)

Global placement at commit dfebb71: FFEs in light blue, MLSEs in dark blue, traceback in green, elastic buffers and
deskew at the west edge, LMS engine in pink, AHB bridge and copy engine in brown, SRAMs in grey.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 7,990 Mb/s | 8,000 Mb/s | signoff bench, commit 9cb7201 |
| Setup at SS, func (placement, ideal clocks) | >= -47 ps (trial) | +88.2 ps, TNS 0 | timing report on placed database, commit dfebb71 |
| Add-compare-select path at SS (placement) | met | +160.5 ps | same |
| Traceback path at SS (placement) | met | +235.3 ps | same |
| Cells (synthesized) | <= 156,000 (1.5 x 104,000) | 82,744 | ORFS synthesis, commit dfebb71 |
| Utilization at floorplan | 56% | 56.0% | check-floorplan, commit dfebb71 |
| Aspect | 1.4 | 1.400 (198.8 x 142.0 um) | same |
| Coverage, lines / branches | >= 90% / 90% | 99.7% / 97.7% | signoff coverage, CI trial at dfebb71 |
| Mutants, all / control | >= 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | signoff mutants, commit after dfebb71 |
| core_clk insertion / skew at SS | <= 350 / 80 ps | 414 ps / not yet measured cleanly | first clock tree, trial run |
| Gray buses, delay / spread | <= 500 / 100 ps | not yet measured on a routed design | |
| SLVT share | <= 32% | 21.5% (synthesized netlist) | trial synthesis |
| Static IR drop | <= 3% per rail | not yet run | |

SRAM-based figures (power, IR drop) rest on typical-only SRAM views and are estimates.

## Status

Closed: specification, interface and review table; reference model; RTL of every unit; main bench (11 runs) and
control bench (12 runs); four-state simulation; constraints for both modes; flow through global placement with the
floorplan, macro, pin, grid and scan scripts; CI.

Open: clock tree insertion delay (414 ps against 350 ps in the first tree), hold-buffer count, routing, GDS, the full
`signoff run`, the Gray bus, clock, SLVT and scan-shift reports on the routed design, IR drop, and RTL freeze. Open
items stand in `signoff/pending`.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/kearsarge_rx.toml --only lock,design,bench,coverage,mutants`, the control
bench, the four-state simulation and its failing case, the flow through global placement with its checks, and
`signoff run --early` on the placed database. It takes about 18 minutes on 15 cores.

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
