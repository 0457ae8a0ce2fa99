# Kearsarge-RX

Kearsarge-RX is the receive equalizer and detector of a subsea laser modem ASIC. It takes four PAM4 lanes of 24-bit
words, each on its own recovered 500 MHz clock, aligns them on a training marker, equalizes each lane with a 6-tap
fractionally spaced FFE and two Volterra terms, and detects the symbols with a four-state MLSE and segment traceback.
A shared LMS engine adapts the equalizers, and firmware loads kernel sets over AHB-Lite. The four lanes leave as one
8-bit bonded group per core cycle, 8 Gb/s in all. The target is ASAP7 at 1.0625 GHz with nine SRAM macros.

The block is **not signed off**. The layout has been taken to GDS and through the full `signoff` run at commit
98e4e37, which ended SIGNOFF FAIL with 25 checks passed and three failed: static IR drop, hold at FF and two electrical
items. Each stands in `signoff/pending`, so the same run on this commit ends SIGNOFF OPEN (see Status).

![Final layout](runs/layout.png)

Final layout of commit 98e4e37: FFEs in light blue, MLSEs in dark blue, traceback in green, elastic
buffers and deskew at the west edge, LMS engine in pink, AHB bridge and copy engine in brown, SRAMs in grey.

## RTL freeze

RTL freeze is declared on the RTL of commit 98e4e37, the commit of the full sign-off run; `rtl/` has not changed
since commit dfebb71. The sign-off run called for no RTL change (the one structural finding, `htrans[0]` unread, is AHB-Lite as the interface
document states, and is listed under `[[allow]]`). The outline that the first synthesis gives, for the limits to fix:
82,744 cells, 11,065.4 um2 of standard cells (11,898.5 um2 with scan flops) and 3,511.2 um2 of SRAMs (LEF outlines;
3,439.9 um2 by Liberty), core 27,517 um2 at 56%, die 198.828 x 142.020 um (28,237.6 um2), aspect 1.400.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 7,990 Mb/s | 8,000 Mb/s | signoff bench, 98e4e37 |
| Setup, both modes, SS/TT/FF | >= 0 | +44.2 ps (func, SS) | signoff slack, final layout of 98e4e37 |
| Hold, both modes, SS/TT/FF | >= 0 | **-7.1 ps** at FF, 18 endpoints (open) | same |
| Slew and capacitance | Liberty and SDC | **21 pins of one net** 15 ps over at FF (open); capacitance met | signoff electrical, same |
| A buffer at each switching port | every port | **15 scan ports** unbuffered (open) | same |
| Static IR drop per rail | <= 3% | **VDD 4.96%**, VSS 2.74% (estimates; open) | signoff ir, same |
| Power at SS, workload run | none | 79.9 mW (estimate) | signoff power, same |
| Equivalence, netlist to RTL | proved | passed (5 of 34,822 points on random cycles) | signoff equiv, rtl, same |
| Crossings | a scheme each | 9 entries hold | signoff crossings, same |
| Gate-level bench | every run | 22 runs pass on both netlists | signoff gatesim, same |
| Routing, DRC, LVS | clean | 0 router violations; routing, drc (60 of 300 windows), lvs passed | signoff, same |
| core_clk insertion / skew at SS | <= 350 / 80 ps (goals 300 / 60) | 294.5 / 51.2 ps | `make clock-report`, same layout, extracted |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 130.5 to 135.9 / 6.5 to 7.9 ps | same |
| Gray buses, delay / spread at SS | <= 500 / 100 ps | 147.9 / 26.5 ps, all eight | `make gray-report`, same |
| Gray buses, delay / spread at FF | <= 500 / 100 ps | 78.7 / 14.0 ps, all eight | same |
| SLVT share | <= 32% | 17.93% | `make vt-report`, same |
| Utilization | 56% at the floorplan | 56.01% (58.30% final) | `make check-floorplan`, `make vt-report` |
| Aspect | 1.4 | 1.400 (198.828 x 142.020 um) | same |
| Scan shift, 13 chains | no error | no error | `make scan-sim`, same layout |
| Four-state run | no unknown control output | passed | `make fourstate` |
| Cells, synthesized | <= 156,000 (1.5 x 104,000) | 82,744 | synthesis, 98e4e37 |
| Coverage, lines / branches | >= 90% / 90% | 99.7% / 98.0% (main bench alone 99.4% / 97.0%) | signoff coverage, 98e4e37 and CI |
| Mutants, all / control | >= 85% / 70% | 96.7% / 85.0% | signoff mutants, same |

SRAM-based figures (power, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

## Status

Closed: specification, interface, review table and integration notes; reference model; RTL of every unit at
`FFE_TAPS` = 6; main bench (11 runs) and control bench (12 runs); four-state simulation; constraints for both modes;
floorplan, macro, pin, grid, scan, clock-tree and route scripts; a GDS with no routing violation; setup in both modes
at every corner (+44.2 ps); the clock-tree, Gray-bus, SLVT, utilization and scan-shift targets on the extracted
layout; equivalence, crossings, gate-level runs, routing, LVS and DRC in sign-off; coverage in CI; hand-off views
(`make views`, built once from the final layout of 98e4e37).

Open, each in `signoff/pending` with its figure:

- Static IR drop on VDD, 4.96% against 3%, at the SRAMs of the east column, which lie 13 um east of the last M9 VDD
  strap. The grid needs straps over that column: a floorplan-stage change, not yet made.
- Hold at FF, -7.1 ps on `scan_in[0]` and 17 more endpoints, mostly scan inputs and shift steps; one net in
  `u_mlse2` 15 ps over the FF slew limit; 15 scan ports without a port buffer. `flow/eco_hold.tcl` (`make eco`)
  adds the buffers on the routed database (68 hold, 16 port, 1 slew buffer in its first run), but its first run
  stopped in detailed routing with DRT-1231 on an untouched pin, and sign-off does not read the ECO variant yet.
- DRC ran on 60 of the die's 300 windows, as sign-off samples them; the other windows have not been checked.

The ECO's run record and the diagnosis of each miss are in `runs/first_full_pass.rst`.

The level is flat, so its sign-off timing is the flat timing.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/kearsarge_rx.toml --only lock,design,bench,coverage,mutants` (coverage
joins CI there), the control bench, the four-state simulation and its failing case, the flow through global placement
with its checks, and `signoff run --early` on the placed database. It took 15.7 minutes on 7 of the machine's 15 cores
on a clean clone of commit ac38d84 (6 passed, 0 failed). `make signoff` runs every stage to GDS, then every
`signoff` check and the project's own checks (`make own-signoff`); on 8 threads the stages took about 2 hours at
commit 98e4e37 (detailed routing 66 minutes) and the sign-off run 13 minutes, outside CI. `make eco` runs the ECO on
the routed database; sign-off does not read its result yet. `make own-checks-bad` shows each own check failing on its bad input.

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
