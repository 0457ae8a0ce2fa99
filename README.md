# Kearsarge-RX

Kearsarge-RX is the receive equalizer and detector of a subsea laser modem ASIC. It takes four PAM4 lanes of 24-bit
words, each on its own recovered 500 MHz clock, aligns them on a training marker, equalizes each lane with a 6-tap
fractionally spaced FFE and two Volterra terms, and detects the symbols with a four-state MLSE and segment traceback.
A shared LMS engine adapts the equalizers, and firmware loads kernel sets over AHB-Lite. The four lanes leave as one
8-bit bonded group per core cycle, 8 Gb/s in all. The target is ASAP7 at 1.0625 GHz with nine SRAM macros.

The block is **not signed off**. The layout has been taken to GDS and through the full `signoff` run, first at commit
98e4e37 (SIGNOFF FAIL: 25 passed; IR drop, hold and two electrical items failed) and then on the hold ECO of commit
453d12c (SIGNOFF FAIL: 24 passed; failed clocks and two pending rows that the ECO had cleared; open IR drop and
hold). Three misses remain, each in `signoff/pending` (see Status); with that list, the failed and open checks
rerun on the ECO variant are all open, so a whole run would end SIGNOFF OPEN (not yet run whole).

![Final layout](runs/layout.png)

Final layout, ECO variant of commit 453d12c: FFEs in light blue, MLSEs in dark blue, traceback in green, elastic
buffers and deskew at the west edge, LMS engine in pink, AHB bridge and copy engine in brown, SRAMs in grey.

## RTL freeze

RTL freeze is declared on the RTL of commit 98e4e37, the commit of the first full sign-off run; `rtl/` has not changed
since commit dfebb71. The sign-off runs called for no RTL change (the one structural finding, `htrans[0]` unread, is AHB-Lite as the interface
document states, and is listed under `[[allow]]`). The outline that the first synthesis gives, for the limits to fix:
82,744 cells, 11,065.4 um2 of standard cells (11,898.5 um2 with scan flops) and 3,511.2 um2 of SRAMs (LEF outlines;
3,439.9 um2 by Liberty), core 27,517 um2 at 56%, die 198.828 x 142.020 um (28,237.6 um2), aspect 1.400.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 7,990 Mb/s | 8,000 Mb/s | signoff bench, ECO variant of 453d12c |
| Setup, both modes, SS/TT/FF | >= 0 | +50.2 ps (func, SS) | signoff slack, same |
| Hold, both modes, SS/TT/FF | >= 0 | **-1.5 ps** at FF in shift mode, 7 endpoints (open); functional mode met | same |
| Clock-pin slew at TT | <= 60 ps | **61.6 ps** on 7 pins of one leaf (open) | signoff clocks, same |
| Slew, capacitance, port buffers | Liberty and SDC; every port | met | signoff electrical, same |
| Static IR drop per rail | <= 3% | **VDD 4.96%**, VSS 2.74% (estimates; open) | signoff ir, same |
| Power at SS, workload run | none | 79.9 mW (estimate) | signoff power, same |
| Equivalence, netlist to RTL | proved | passed (5 of 34,822 points on random cycles) | signoff equiv, rtl, same |
| Crossings | a scheme each | 9 entries hold | signoff crossings, same |
| Gate-level bench | every run | 22 runs pass on both netlists | signoff gatesim, same |
| Routing, DRC, LVS | clean | 0 router violations; routing, drc (60 of 300 windows), lvs passed | signoff, same |
| core_clk insertion / skew at SS | <= 350 / 80 ps (goals 300 / 60) | 295.9 / 52.4 ps | `make clock-report`, same, extracted |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 130.2 to 136.3 / 6.3 to 8.2 ps | same |
| Gray buses, delay / spread at SS | <= 500 / 100 ps | 147.8 / 26.8 ps, all eight | `make gray-report`, same |
| Gray buses, delay / spread at FF | <= 500 / 100 ps | 78.7 / 14.2 ps, all eight | same |
| SLVT share | <= 32% | 17.91% | `make vt-report`, same |
| Utilization | 56% at the floorplan | 56.01% (58.33% final) | `make check-floorplan`, `make vt-report` |
| Aspect | 1.4 | 1.400 (198.828 x 142.020 um) | same |
| Scan shift, 13 chains | no error | no error | `make scan-sim`, same |
| Four-state run | no unknown control output | passed | `make fourstate` |
| Cells, synthesized | <= 156,000 (1.5 x 104,000) | 82,744 | synthesis, 98e4e37 |
| Coverage, lines / branches | >= 90% / 90% | 99.7% / 98.0% (main bench alone 99.4% / 97.0%) | signoff coverage, same and CI |
| Mutants, all / control | >= 85% / 70% | 96.7% / 85.0% | signoff mutants, same |

SRAM-based figures (power, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

## Status

Closed: specification, interface, review table and integration notes; reference model; RTL of every unit at
`FFE_TAPS` = 6; main bench (11 runs) and control bench (12 runs); four-state simulation; constraints for both modes;
floorplan, macro, pin, grid, scan, clock-tree and route scripts; a GDS with no routing violation; setup in both modes
at every corner; functional hold; slew, capacitance and port buffers; the clock-tree, Gray-bus, SLVT, utilization and
scan-shift targets on the extracted layout; equivalence, crossings, gate-level runs, routing, LVS and DRC in
sign-off; coverage in CI; hand-off views (`make views`, built once from the final layout of 98e4e37).

Open, each in `signoff/pending` with its figure:

- Static IR drop on VDD, 4.96% against 3%, at the SRAMs of the east column, which lie 13 um east of the last M9 VDD
  strap. The grid needs straps over that column: a floorplan-stage change, not yet made.
- Hold in shift mode at FF, -1.5 ps on 7 lane data inputs; the flow and the ECO repair hold in the functional mode
  only.
- Clock-pin slew at TT, 61.6 ps on 7 pins of one leaf after the ECO routed every wire again; the leaf split in the
  tree script needs more margin.
- DRC ran on 60 of the die's 300 windows, as sign-off samples them; the other windows have not been checked.

`make signoff` runs the ECO (`make eco`, `flow/eco_hold.tcl`) after the final stage, and sign-off, the own checks and
the views read its result. The run records and the diagnosis of each miss are in `runs/first_full_pass.rst`.

The level is flat, so its sign-off timing is the flat timing.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/kearsarge_rx.toml --only lock,design,bench,coverage,mutants` (coverage
joins CI there), the control bench, the four-state simulation and its failing case, the flow through global placement
with its checks, and `signoff run --early` on the placed database. It took 15.7 minutes on 7 of the machine's 15 cores
on a clean clone of commit ac38d84 and 20.1 minutes on one of 453d12c beside a routing run (6 passed, 0 failed each). `make signoff` runs every stage to GDS and the ECO, then
every `signoff` check and the project's own checks (`make own-signoff`); on 8 threads the stages took about 2 hours
at commit 98e4e37 (detailed routing 66 minutes), the ECO 72 minutes and a sign-off run 13 to 17 minutes, outside
CI. `make own-checks-bad` shows each own check failing on its bad input.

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
| `flow/` | ORFS settings and hooks by stage, and the routed-database ECO |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records, layout picture, `signoff.csv` (written by `signoff run --record`) |
