# Kearsarge-RX

Kearsarge-RX is the receive equalizer and detector of a subsea laser modem ASIC. It takes four PAM4 lanes of 24-bit
words, each on its own recovered 500 MHz clock, aligns them on a training marker, equalizes each lane with a 6-tap
fractionally spaced FFE and two Volterra terms, and detects the symbols with a four-state MLSE and segment traceback.
A shared LMS engine adapts the equalizers, and firmware loads kernel sets over AHB-Lite. The four lanes leave as one
8-bit bonded group per core cycle, 8 Gb/s in all. The target is ASAP7 at 1.0625 GHz with nine SRAM macros.

## Releases

| Release | What it is | Layout | Sign-off | Commit and run |
|---|---|---|---|---|
| 2.4, relock mend | a new mask set of the compact die that replaces 2.3: release 2.3's function with each lane's deskew queue emptied at every return to search, so the lanes relock on the next marker | `make lp-vt` (flow variant `compact_lp`, the routed ECO `compact_lp_eco`, then the Vt-swap pass in `compact_lp_vt`) | **SIGNOFF PASS kearsarge_rx-compact_lp, 29 passed**; `--release` 30 passed at c6bc3b2 | stages of a clean clone of 959eb86, the routed ECO and sign-off at c79fbe2 in its build folder (`runs/relock.rst`); no uninterrupted clean-checkout run |
| 2.3, power recovery `compact_lp` | a new mask set of the compact die: release 2.2's function with a clock gate on each SRAM's chip enable, in release 2.0's outline, pins and power grid with a complete spare fabric, at 62.15 mW against 81.02 mW (estimates); replaced by 2.4 | `make lp-vt` (flow variant `compact_lp`, then the Vt-swap pass in `compact_lp_vt`) | **SIGNOFF PASS kearsarge_rx-compact_lp, 29 passed**; `--release` 30 passed at c55bd35 | one uninterrupted clean-checkout run of `make signoff-compact-lp` at c2383b5, layout byte-identical to the working build's (`runs/compact_lp.rst`) |
| 2.2, metal-only ECO `marker_guard` | release 2.1 with a guard on each lane's marker detector, made of 88 spare cells in metal and vias alone; replaces 2.1 as the compact die's tape-out database | `make marker-final` (flow variants `marker_guard_route`, `_repair`, `_hold`, then `marker_guard`) | **SIGNOFF PASS kearsarge_rx-marker_guard, 29 passed**; `--release` 30 passed at f43105e and again at a4c5009 after the hold-path fixes (`runs/release_2_2.rst`) | stages of ccf2f3a in the working build (`runs/marker_guard.rst`); one uninterrupted clean-checkout run of `make signoff-marker-guard` at fd4a49d (run record, section Whole run from a clean checkout) |
| 2.1, `compact` with spare cells | release 2.0 with a fabric of 89 spare clusters for metal-only changes; replaces 2.0 as the compact die's tape-out database | `make compact-spare-vt` (flow variant `compact_spare`, then the Vt-swap pass) | **SIGNOFF PASS kearsarge_rx-compact_spare, 29 passed**; `--release` 30 passed at b907423 (`runs/release_2_1.rst`) | one uninterrupted clean-checkout run of `make signoff-compact-spare` at 43362a6 (`runs/compact_spare.rst`, section Whole run with the final files) |
| 2.0, derivative `compact` | the release 1.1 function in a die of 23,908 um2 (goal 24,000 um2), 15% smaller | `make compact-vt` (flow variant `compact`, then the Vt-swap pass) | **SIGNOFF PASS kearsarge_rx-compact, 29 passed**; `--release` 30 passed | flow of 13ccde1, release tree 84ef389 (`runs/compact.rst`, `runs/release_2_0.rst`) |
| 1.1 | 1.0 with the lanes of a loss of lock in `STICKY`, a functional ECO on the 1.0 layout | `make eco-sticky-lanes` | **SIGNOFF PASS kearsarge_rx-sticky_lanes, 29 passed**; `--release` 30 passed | layout of 376a3b0, release run at 0e3889a (`runs/eco_sticky_lanes.rst`, `runs/release_1_1.rst`) |
| 1.0 | the block as frozen, die 28,238 um2 | `make eco-vt` | **SIGNOFF PASS kearsarge_rx, 28 passed**; `--release` 29 passed | flow of 5454a64, release tree 8273bf6 (`runs/closure.rst`, `runs/release.rst`) |

`make signoff` (the same as `make signoff-compact-lp`) builds and signs off release 2.4, the next release, from a
clean checkout, and `make all` builds its layout. The earlier releases' flows, ECO scripts and sign-off targets stay
in the tree, outside `make signoff` and CI: `make signoff-1.x` (releases 1.0 and 1.1), `signoff-compact`,
`signoff-compact-spare` and `signoff-marker-guard` ran at the commits in the table, and release 2.3's `make
signoff-compact-lp` at c2383b5. Each took 2 to 5 hours from a clean checkout on this machine (section of each
release below). The Makefile runs one detailed route at a time (a lock in the build folder), the released chain at
its 8 pinned threads and the derivatives at 12.

## Release 2.4, relock mend

Release 2.4 is a new mask set of the compact die that is to replace release 2.3. Its function is release 2.3's with one
change to `lane_deskew` (`flow/compact_lp/relock.patch`): a return to search (a loss of lock, a restart, the start of
a lane reset) clears the deskew FIFO's pointers and count, and the lane then reads and drops the words waiting in its
elastic buffer until the buffer shows none. In release 2.3 a lane kept its queue, which search drains only at the core
rate less the symbol rate, so a marker sent soon after a loss could reach a lane that had waited far ahead outside
the window: in the bench's relock case, with `core_clk` at 0.998 ns and the lanes locked 16 symbols apart, release
2.3 gave no decision within 1.5 us of markers sent about 1 us after the loss. Now every lock has the window of the first (Kearsarge-RX specification, sections Deskew and
lock and Relock mend). Release 2.3's flow built the layout again from synthesis, and a routed ECO
(`flow/compact_lp/eco.tcl`, variant `compact_lp_eco`) ahead of the Vt-swap pass repairs what the extracted wires
showed. Run record `runs/relock.rst`.

**Release 2.4 is signed off, and replaces release 2.3 as the compact die's database.** Its stages up to the routed
layout ran in a clean clone of commit 959eb86 with an empty build folder (`make lp-vt`, 12 pinned threads), and a
second clean clone wrote byte-identical databases as far as the tree. On the routed layout one net missed the slew
limit: `u_deskew2/net3512`, a BUFx10 placement buffer after `read_word[0]` driving 109 loads, at 402.6 ps at SS
against 320 ps. The routed ECO of commit c79fbe2 read the extracted parasitics, added one slew buffer, one Vt swap
for setup, 12 hold buffers and 5 buffers on the scan outputs, and routed every signal wire again from its global-route
guide (19,038 violations after the first pass, 0 after the seventh, 50 min 33 s, 30.4 GB). Two earlier ECO runs that
routed only the touched nets, or also their neighbours' nets, stood at 1,749 and 1,789 violations and were stopped.
In the same build folder at c79fbe2, `make signoff-compact-lp SIGNOFF_CORES=12` (23:34 to 00:04) ran `signoff run
signoff/kearsarge_rx_compact_lp.toml --record`, which ended **SIGNOFF PASS kearsarge_rx-compact_lp: 29 passed**, and
the 12 own checks with their bad cases, all passed. `signoff run signoff/kearsarge_rx_compact_lp.toml --release` on
the record's commit c6bc3b2, with that build folder, ended **SIGNOFF PASS kearsarge_rx-compact_lp: 30 passed** with
the record's 16 figures equal. No uninterrupted clean-checkout run of release 2.4 exists: the stages, the ECO and the
sign-off ran in one build folder at the commits named, with the stages' inputs unchanged between them (content
stamps). Figures below come from the `--record` run unless a row names another run. SRAM-based figures (power, IR
drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

| Target (release 2.4) | Limit or goal | Measured | Run |
|---|---|---|---|
| Relock mend, function | lock on the next marker after any return to search | main bench 12 of 12 on RTL (`make lp-bench`), sign-off's `bench` 20 of 20 and `gatesim` 24 of 24; release 2.3 fails the relock phases (`make lp-bench-released`) | sign-off bench, gatesim; CI |
| Relock case, both phases | lock from symbol 0 on markers soon after a loss, latency within 2 core cycles and 0.15 ns of a fresh lock's | 0.94118 ns: +0.848 ns, 0.998 ns: +0.553 ns; release 2.3 fails both (+7.442 ns, and no lock) | `make lp-bench` 12 of 12, `make lp-bench-released` (in CI); sign-off bench and gatesim |
| Unit bench of the mended `lane_deskew` | every mutant caught | passes; 12 of 12 mutants fail; fails on release 2.3's module | `make relock-unit-bench`, `-bad`, `-released`, in CI |
| Equivalence, RTL match, crossings, frozen items | proved; as release 2.3 | equiv 6 of 6, rtl 7 of 7, crossings 9 of 9, frozen 4 of 4 (ports, pins, pin order, outline) | sign-off |
| Power at SS, workload run | <= 70.0 mW (goal) | 62.58 mW (estimate; release 2.3 62.15 mW) | sign-off power and goals |
| Setup, both modes, SS/TT/FF | >= 27.3 ps (goal) | +32.66 ps (func, SS, `u_ahb/access_address[1]` to `u_ahb/response_data[30]`) | sign-off slack and goals |
| Hold, both modes, SS/TT/FF | >= 5 ps (goal) | +9.08 ps (FF, `u_ffe3/shadow_slot[2].data[2]` to the SI of `shadow_slot[3].data[0]`), no Vt swap needed | sign-off slack and goals; `make lp-check` FF 7.51 ps in both modes |
| Slew, capacitance | Liberty, 320 ps | worst 231.9 ps at SS, 0 violations | sign-off electrical; `make lp-check` |
| Die area; cells | <= 24,000 um2 (goal) | 23,908 um2; 81,963 synthesized cells | sign-off goals, size |
| Routing, DRC, LVS, IR | clean, <= 3% | passed; 0 router violations; IR drop 0.86% VDD, 0.80% VSS (estimate) | sign-off |
| Ports, pins, pin order | as release 2.0 | the views' 233 pins equal release 2.0's floorplan abstract, 0 order misses | `make views-compact-lp` |
| core_clk insertion / skew at SS | <= 350 / 80 ps (plan goals 300 / 60) | 325.0 / 68.9 ps, SRAM pins included: limits met, goals missed by 25.0 and 8.9 ps | `make own-signoff-compact-lp` (clock-report) |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 130.5 to 148.7 / 7.0 to 25.9 ps | same |
| Gray buses, delay / spread | <= 500 / 100 ps | SS 160.2 / 37.7 ps, FF 82.6 / 22.2 ps | same (gray-report) |
| SLVT share; utilization at the floorplan | <= 32%; 67.0% +- 1 | 17.65%; 66.82% with the fabric | same |
| Spare fabric, release 2.1's rules | complete, every cell within 16.2 um | 89 clusters, 1,602 cells, 178 flops, 0 in use; largest distance 16.200 um | same (spare-check), with its bad cases |
| Scan shift, 13 chains; four-state RTL and netlist without the spares | no error | passed | same |
| Shift-mode CI gate | fail on any unconstrained endpoint with `scan_en` free | release 1.0 placed: clean; fails on `scan_out[12]` unbudgeted | `make ci-flow`, `make ci-shift-bad` (in CI) |

Open and known weaknesses of release 2.4:

- No uninterrupted clean-checkout run of `make signoff-compact-lp` was made at the final flow (above).
- Setup at sign-off is +32.66 ps, 5.4 ps over the floor. The ECO read +52.48 ps before its route, with the old
  wires' parasitics, and the new route of every wire took 20 ps of it back on `u_ahb/response_data[30]`.
- core_clk insertion is 325.0 ps and skew 68.9 ps at SS, within the limits and over the plan's goals (release 2.3:
  309.5 and 68.4 ps).
- Mutants: sign-off's `mutants` check passed in both runs (90.0% of all and 75.0% of control in the `--record` run),
  but its draws left survivors that no test here catches: bit 24 of `stage0_symbol` into `switch_symbols` (a switch
  after 2^24 symbols in one lock), `advance` stuck at 1 as the condition of lane 3's `tree_valid` and lane 1's
  `best_valid` (the stale-valid kind of release 1.0), `job_active` stuck at 1 in lane 3's traceback read, and bit 2 of
  the LMS engine's reset constant for `symbol`. The `--release` draw added `write_enable` stuck at 1 in lane 3's
  elastic-buffer Gray pointer (the main bench never fills that buffer), `rst` stuck at 0 in a shadow-gate enable of
  `u_mlse3`, and `tree_valid` stuck at 1 in `u_mlse3`'s reference switch. They were not analysed further in this
  release.
- The own corner check (`eco/sticky_lanes/eco_check.tcl`) reads the shift SDC before the parasitics, so its port
  budgets' reference pin is chosen from unloaded clock wires (run record, section Layout run). The ECO adds 35 ps of
  hold requirement on the scan outputs for it; the check itself is locked.
- Release 2.2's unit bench of `lane_deskew` fails on the mended module from its first flush on, since its reference
  keeps the FIFO through a flush. Release 2.4's own unit bench (`make relock-unit-bench`, in CI with its 12 mutants and
  its failing run on release 2.3) covers the module, a marker during the discard among its cases, with the other
  lanes as inputs and a buffer model that stalls rather than overflows (Kearsarge-RX verification, section Release
  2.4). At the top level a marker during the discard is not simulated.
- The views' Liberty and LEF were written at c79fbe2 with `runs/signoff.csv` changed by the `--record` run, so they
  name the commit `c79fbe2-dirty`.

Release 2.3's weaknesses below stand for release 2.4 where the table above does not replace their figures.

## Release 2.3, power recovery compact_lp

Release 2.4 replaces release 2.3, which lacks the relock mend. The runs below were made at the commits that they
name; at later commits the same targets build release 2.4.

Release 2.3 is a new mask set of the compact die that brings the block from 81.02 mW to 62.15 mW at SS on the
sign-off workload, against a goal of 70.0 mW, on the same workload, corner, period and SRAM estimates (Kearsarge-RX
specification, section Power recovery compact_lp). Its function is release 2.2's with one power patch
(`flow/compact_lp/power.patch`): each SRAM wrapper gates its macro's clock with the macro's chip enable, test enable
on `scan_en`, through the project's `clock_gate`. Both SRAM views charge 1.345 pJ on every clock edge, enabled or
not, and a traceback bank is accessed on about 30% of the workload's cycles and the coefficient SRAM on about 1%, so
the nine SRAM clock pins fall from 25.72 to 6.92 mW. The layout is built from the floorplan up: release 2.0's locked
floorplan files on release 2.3's own synthesis (outline, pin places and order, SRAM places and power grid as release
2.0), then release 2.1's stages with a complete spare fabric. Only the tree hooks are new: each SRAM gate is an
ICGx4 in SLVT beside its macro, balanced as a branch, and setup is repaired to a 20 ps margin for the 27.3 ps floor.
Run record `runs/compact_lp.rst`.

**Release 2.3 is signed off from a clean checkout in one run**: in a fresh clone of commit c2383b5 with an empty
build folder, one uninterrupted `make signoff-compact-lp` (01:59 to 04:06, 2 h 6 min 34 s on 12 pinned cores, exit 0,
peak 29.9 GB resident in the detailed route) built release 2.3 from its synthesis up, ran `signoff run
signoff/kearsarge_rx_compact_lp.toml --record`, which ended **SIGNOFF PASS kearsarge_rx-compact_lp: 29 passed** with
no item listed under the locked pending list, the goals among them (`power_mw` 62.15 mW against 70.0,
`setup_slack_ns` +48.4 ps against 27.3, `hold_slack_ns` +7.1 ps against 5, `die_area_um2` 23,908), and passed its 12
own checks with the bad cases. Its routed and final databases are byte-identical to the working build's (stages of
commit 56846af, the Vt pass of d7bc378), where the views, the own power breakdown and the picture were made. `signoff run signoff/kearsarge_rx_compact_lp.toml --release` on the release tree, commit c55bd35, with that run's
build folder, ended **SIGNOFF PASS kearsarge_rx-compact_lp: 30 passed** with the record's 16 figures equal (run
record, section Release run).
Figures below come from those runs.

| Target (release 2.3) | Limit or goal | Measured | Run |
|---|---|---|---|
| Power at SS, workload run | <= 70.0 mW (goal) | 62.15 mW (estimate; release 2.2 81.02 mW) | sign-off power and goals |
| Setup, both modes, SS/TT/FF | >= 27.3 ps (goal) | +48.39 ps (func, SS) | sign-off slack and goals |
| Hold, both modes, SS/TT/FF | >= 5 ps (goal) | +7.08 ps (FF), no Vt swap needed | sign-off slack and goals; `make lp-check` FF 5.99 ps in both modes |
| Die area | <= 24,000 um2 (goal) | 23,908 um2, release 2.0's outline | sign-off goals and frozen |
| Ports, pins, pin order, outline | as release 2.0 (and 2.2) | 0 changes of each; the views' 233 pins equal release 2.2's abstract, 0 order misses | sign-off frozen; `make views-compact-lp` |
| Equivalence to release 2.3's synthesis, RTL match | proved | equiv 6 of 6; rtl 7 of 7 (5 of 35,016 points on random cycles) | sign-off |
| Benches on RTL and both netlists | every run | bench 20 of 20, gatesim 24 of 24; the proving case of release 2.2 among them | sign-off |
| Unit bench of the SRAM wrappers | every mutant caught | passes; 13 of 13 mutants fail; fails on release 2.2's ungated wrappers | `make lp-unit-bench`, `-bad`, `-released`, in CI |
| core_clk insertion / skew at SS | <= 350 / 80 ps (plan goals 300 / 60) | 309.5 / 68.4 ps, SRAM pins included: limits met, goals missed by 9.5 and 8.4 ps | `make own-signoff-compact-lp` (clock-report) |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 131.7 to 135.7 / 8.5 to 8.9 ps | same |
| Gray buses, delay / spread | <= 500 / 100 ps | SS 146.3 / 25.9 ps, FF 78.1 / 13.4 ps | same (gray-report) |
| SLVT share; utilization at the floorplan | <= 32%; 67.0% +- 1 | 16.72%; 66.96% with the fabric (70.35% final) | same |
| Spare fabric, release 2.1's rules | complete, every cell within 16.2 um | 89 clusters, 1,602 cells, 178 flops; largest distance 16.200 um | same (spare-check), with its bad cases |
| Scan shift, 13 chains; four-state RTL and netlist without the spares | no error | passed | same |
| Clock-pin slew at TT; signal slew | <= 60 ps; Liberty | 38.3 ps; worst 262.1 ps, 0 violations | `make lp-check` |
| Routing, DRC, LVS, IR | clean, <= 3% | passed; 0 router violations; IR 0.83% | sign-off |

| Power at SS (mW) | Release 2.2 | Release 2.3 |
|---|---|---|
| SRAM clock pins (estimate from the macro views) | 25.72 | 6.92 |
| SRAM estimates of the specification (2 mW a 256x32, 3 mW the 256x64) | 19.00 | 19.00 |
| SRAM leakage and other pins (estimate) | 1.20 | 1.20 |
| **SRAM part, sign-off's macro power (estimate)** | **45.92** | **27.13** |
| Clock-tree buffers | 5.60 | 5.54 |
| Clock gates and clock wires | 3.00 | 3.00 |
| Register clock pins | 5.04 | 5.05 |
| Register data | 4.07 | 4.08 |
| Combinational logic | 16.63 | 16.86 |
| Hold buffers | 0.56 | 0.28 |
| Spare cells | 0.21 | 0.20 |
| **Standard-cell part (sign-off's total less its macro power)** | **35.11** | **35.02** |
| **Total, sign-off** | **81.02** | **62.15** |

The groups are the own breakdown (`make power-baseline` on release 2.2's final database, 81.022 mW, and `make
power-lp-final` on release 2.3's, 62.134 mW), and the parts and totals are sign-off's. The SRAM part rests on
abstract, typical-only macro views that charge every clock edge, so it is an estimate, and a compiled SRAM that gates
its clock internally would save less than the 18.8 mW shown here. The standard-cell part is nearly unchanged: the
resynthesis of the patched copy and the nine gates cost about as much as the fewer hold buffers saved.

Open and known weaknesses of release 2.3:

- `core_clk` skew is 68.4 ps, 8.4 ps over the plan's goal (limit 80 ps). The SRAM branches were balanced at the tree
  with placement parasitics against the registers' arrival at that step (312.5 ps), and the release's step then took
  out padding buffers before setting its own target (296.9 ps). Routed, the flops arrive from 255.8 to 309.5 ps and
  the SRAMs from 241.1 to 275.1 ps, so the two banks of `u_tb3` set the early end. Insertion is 309.5 ps against the
  goal of 300 ps, as in release 2.2 (308.6 ps).
- The cell-level levers were measured and left out: power recovery by `repair_timing` with RVT added saved 0.33 mW at
  global route for 3.8 ps of setup, and chose no RVT cell (run record, section Lever table). Synthesis settings for
  area were not tried, and smaller hold margins were not run (design review H3).
- The feedback-mux groups' enable duties in the register report come from a search for a common net and can be
  wrong in polarity; their clock-pin power, 0.80 mW in all, is read directly.
- The own power analysis models the SRAMs' unknown read data as random 2-state values, and its 0.5 mW tolerance has
  no bad case of its own (its bad case is a run without activity).
- The SRAM gates' saving is a figure of the macro views, which charge every edge; it is named an estimate here and in
  the integration notes.

![Final layout of release 2.3](runs/layout_release_2_3.png)

Final layout of release 2.3 (`make lp-picture` on the compact_lp_vt database of the working build, stages of commit
56846af and the Vt pass of d7bc378): the 89 spare clusters in red, all free; other colours as in release 2.1's
picture below.

## Release 2.2, metal-only ECO marker_guard

Release 2.2 removes the interface's restriction on the training marker: a lane's detector now matches only once its
history holds 15 symbols popped since its last core or lane reset, so a marker that begins with level-0 symbols
can't lock early (Kearsarge-RX specification, section Metal-only ECO marker_guard). Markers whose first symbol is not
level 0, the default among them, behave exactly as in release 2.1. The change is an RTL patch over release 1.1's
patched copy (`eco/marker_guard/rtl.patch`, a saturating 4-bit count of pops per lane that gates the set term of the
match), and in the layout a metal-only ECO on release 2.1's signed-off final database: the guard of each lane is 22
spare cells of the fabric (`eco/marker_guard/guard_netlist.v`, written by `guard_netlist.py`), each the free spare of
its type nearest the pins it connects, reconnected with `dont_touch` lifted and set again. No cell is added, removed,
resized or moved, and no Vt is swapped. Only the 120 touched nets were routed, with the 85,395 others held, by
release 1.1's scratch-session route and its repair rounds (run record `runs/marker_guard.rst`).

**Release 2.2 is signed off**: `signoff run signoff/kearsarge_rx_marker_guard.toml --record` on the working build's
marker_guard layout (stages of commit ccf2f3a; patch, route and repair unchanged since fee47cd) ended **SIGNOFF PASS
kearsarge_rx-marker_guard: 29 passed**, with no item listed under the locked pending list, and `signoff run ...
--release` at commit f43105e ended **SIGNOFF PASS: 30 passed** with the record's 16 figures equal (14:35 to 15:17,
`runs/release_2_2.rst`), and again at a4c5009, after the hold path's fixes, with the same figures. `make own-signoff-marker-guard` passed 15 of 15 with the bad cases, and `make
views-marker-guard` built the views with 0 misses of pin order (231 signal pins) and all 233 pins equal to release
2.1's abstract. **From a clean checkout**, one uninterrupted `make signoff-marker-guard` in a fresh clone of
fd4a49d (12 pinned cores, empty build folder) built release 2.1 and the ECO and ended **SIGNOFF PASS
kearsarge_rx-marker_guard: 29 passed**, with its own checks 15 of 15 (spare check, mask list and four-state among
them), in 2 h 53 min 22 s, exit 0, 29.1 GB peak resident; every sign-off figure and own-check figure equals the
working build's, and `--record` rewrote `runs/signoff.csv` unchanged (run record, section Whole run from a clean
checkout). Figures below come from those runs.

| Target (release 2.2) | Limit | Measured | Run |
|---|---|---|---|
| Join point of the guard | the point with the most setup slack at SS in release 2.1 | pop term: worst 465.2 ps against 462.3 ps for the clear term; the RTL patch gates the set term | `make marker-join-point` |
| Cells added, removed, resized, moved | 0 each (goals) | 0, 0, 0, 0 | sign-off goals, working build |
| Ports, pins, pin order, outline, clock tree, base layers | as release 2.1 | 0 changes of each | sign-off frozen, working build |
| Nets rerouted | <= 264, set before the route (goal) | 121 (the 120 touched and one held net that the repair released) | sign-off goals, working build |
| Hold, both modes, SS/TT/FF | >= 5 ps (goal) | +6.39 ps (FF), as release 2.1; no spare buffer needed | sign-off goals, `make marker-check` |
| Setup, both modes, SS/TT/FF | >= 0 | +50.9 ps (func, SS; release 2.1 +51.2 ps) | sign-off slack, working build |
| Equivalence to the patched resynthesis, RTL match | proved | equiv 6 of 6; rtl 7 of 7 (5 of 34,994 points on random cycles, as release 2.1) | sign-off, working build |
| Proving case | fails on release 2.1, passes on 2.2 at RTL and gate level | `core_reset` fails in its last phase on 2.1's RTL (`STICKY` 00000f09; 64 of 65 decision groups wrong) and passes on 2.2; sign-off bench 20 of 20 and gatesim 24 of 24 on 2.2 | `make marker-bench-released`, sign-off bench and gatesim |
| Unit bench of the patched `lane_deskew` | every mutant caught | 19 of 19 | `make marker-unit-bench-bad`, in CI |
| Mask list | every layer below M1 equal | M1 to M7 and V1 to V6 differ, every base layer equal, V7 to M9 equal | `make mask-list`; `make mask-list-bad` fails on an SLVT shape added |
| Spare check with the in-use list | per-cell rules on free spares; listed spares used as listed | passed; 13 bad cases fail on their own miss | `make marker-spare-check`, `make marker-spare-check-bad` |
| Four-state netlist without the free spares | no unknown control output | passed; fails with a used spare removed | `make marker-fourstate-netlist`, `-bad` |
| Routing, DRC, LVS, IR | clean, <= 3% | passed; drc 0 judged markers (54 of 266 windows); IR passed | sign-off, working build |
| Power at SS | none | 81.02 mW (estimate) | sign-off power, working build |

| Fabric after release 2.2 | Value | Run |
|---|---|---|
| Spares in use | 88: SDFHx1 16, NOR2x1 16, NAND2x1 12, INVx2 12, XNOR2x1 8, AO22x1 8, AOI21x1 8, AOI22x1 8, from 11 clusters | `make marker-spare-check` |
| Free cells | SDFHx1 162, NAND2x1 166, NOR2x1 162, INVx2 166, AOI22x1, AOI21x1, AO22x1, XNOR2x1 81 each, OAI22x1, OAI21x1, BUFx4, BUFx2 89 each; 78 clusters untouched | same |
| Free flops by clock | `core_clk` 150, each lane clock 2, `hclk` 4 | same |
| Largest distance from a cell to a free flop, NAND2x1, BUFx2 | 33.9, 26.7, 16.6 um (release 2.1: 16.0, 16.0, 16.6 um) | same |

The guard of all four lanes sits near the match logic at x = 30 to 40 um and y = 114 to 121 um, so the largest
distances to a free flop and NAND2 grew there. The masks that change are M1 to M7 and V1 to V6 (integration notes,
section Release 2.2).

| Own checks (release 2.2) | Limit | Measured | Run |
|---|---|---|---|
| core_clk insertion / skew at SS | <= 350 / 80 ps (plan goals 300 / 60) | 308.6 / 60.9 ps (release 2.1 307.9 / 60.2): limits met, goals missed by 8.6 and 0.9 ps | `make own-signoff-marker-guard` (clock-report), working build |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 129.5 to 137.8 / 7.3 to 11.0 ps (lane_clk0 135.5 / 11.0 ps, release 2.1 133.4 / 8.9 ps) | same |
| Gray buses, delay / spread | <= 500 / 100 ps | SS 145.9 / 23.5 ps, FF 78.0 / 12.4 ps, as release 2.1 | same (gray-report) |
| SLVT share, utilization at the floorplan | <= 32%; 66.2% +- 1 | 17.76%; 66.16%, as release 2.1 | same |
| Scan shift, 13 chains; four-state RTL and netlist (free spares left out) | no error | passed; 15 of 15 own checks with the bad cases | same |
| Hold, signal slew, clock-pin slew at SS/TT/FF, both modes | >= 0; Liberty; <= 60 ps at TT | hold FF 6.39 / 3.09 ps (func / shift), TT 8.94 / 10.69, SS 9.49 / 9.49; worst slew 262.1 ps; clock-pin slew 39.2 ps at TT, as release 2.1 | `make marker-check` |

Open and known weaknesses of release 2.2:

- The guard's wires couple to the clock trees in the north-west corner: `lane_clk0` insertion and skew rose 2.1 ps
  each and `core_clk` skew 0.7 ps, to 60.9 ps, 0.9 ps over the plan's goal (limit 80 ps). The tree's cells and wires
  are release 2.1's (sign-off `frozen` clock_tree 0 changes).
- The own one-corner check reads +3.09 ps at FF in shift mode, as in release 2.1 (the chain heads from `scan_in[6]`
  to `scan_in[8]`, traced in release 2.1's record); sign-off reads +6.39 ps. The hold stage leaves paths from input
  ports to sign-off for that reason.
- No endpoint needed a hold repair. The repair path ran through its route only in a trial at a margin of 7.5 ps in a
  copy of the clean build (7 spare BUFx2, 21 nets routed clean, sign-off hold +7.62 ps; run record, section Hold
  repair through its route). That trial found three faults, now fixed: `hold_fix.tcl` did not find an endpoint whose
  name has brackets, and the spare check and the four-state step ended a scan chain at a listed spare buffer. The
  release layout takes none of these paths (byte-identical database after the fix; spare check, its 13 bad cases
  and the four-state netlist with its bad case rerun on it). The four-state step has no small fixture in CI.
- The main bench can't hold a lane at exactly 14 or 15 popped symbols (the lane reset's synchronizer drops a varying
  number of words), and it resets only lanes 0 and 2; the unit bench covers the boundary.
- The spare check judges a used flop's clock, scan enable and scan input by rule (a clock port through ungated
  buffers, `scan_en`, a driver), not against release 2.1's database; chain order rests on the scan shift simulation.
- The mask list's bad case adds one SLVT shape; a moved cell is a bad case only in the small fixture.
- Near the guard the fabric is thinner: the largest distance from a cell to a free flop is 33.9 um and to a free
  NAND2 26.7 um, so a later change in the north-west corner pays more wire.
- The resynthesis maps the unchanged `lane_mlse` to 8,528 cells a lane against 8,151 in release 1.1's synthesis; it
  is only the reference of equivalence, which passed.

![Final layout of release 2.2](runs/layout_release_2_2.png)

Final layout of release 2.2 (`make marker-picture` on the final database of the marker_guard variant in the working
build, layout of commit 2c75181): spare cells in red and the 88 in use in blue, in the north-west corner near the
lanes' match logic; other colours as in release 2.1's picture below.

## Release 2.1, spare cells

Release 2.1 is release 2.0 with a fabric of spare cells, so that a fix after tape-out can be made in the metal layers
alone (Kearsarge-RX specification, section Spare cells). It keeps the function of release 1.1 and release 2.0's
outline, pins, pin order, SRAM places and power grid: the flow variant `compact_spare` starts from release 2.0's
floorplan database and changes none of release 2.0's files. After global placement, `flow/compact_spare/spares.tcl`
places 89 clusters of 18 LVT cells (2 SDFHx1, 2 NAND2x1, 2 NOR2x1, AOI22x1, OAI22x1, AOI21x1, OAI21x1, AO22x1,
XNOR2x1, 2 INVx2, BUFx4, BUFx2, TIELOx1, TIEHIx1): 79 on a 16.2 um grid on `core_clk`, one at each elastic buffer on
its lane clock, two in the AHB bridge on `hclk`, and four added off the grid where the grid left cells farther than
16.2 um. Gate inputs are tied through the cluster's own tie cells and outputs are open; the flops have D tied low,
an ungated branch of their clock, and a place in a chain of their own domain. The route was judged in release 2.0's
three steps on saved databases (run record `runs/compact_spare.rst`).

**Release 2.1 is signed off from a clean checkout in one run**: in a fresh clone of commit 43362a6 with an empty
build folder, one uninterrupted `make signoff-compact-spare` (07:26 to 10:28, 3 h 1 min 30 s on 12 pinned cores,
exit 0, peak 28.9 GB resident in the detailed route) built the layout, ran `signoff run
signoff/kearsarge_rx_compact_spare.toml --record` on the compact_spare_vt layout, which ended **SIGNOFF PASS
kearsarge_rx-compact_spare: 29 passed** with the locked pending list and no item listed under it, among them the
goals `die_area_um2` (23,908 um2) and `hold_slack_ns` (+6.4 ps against 5 ps), and passed its 10 own checks, the spare
check among them. `signoff run signoff/kearsarge_rx_compact_spare.toml --release` on the release tree, commit
b907423, in the same clone, ended **SIGNOFF PASS kearsarge_rx-compact_spare: 30 passed** with the record's 16
figures equal (10:37 to 10:57, `runs/release_2_1.rst`). Figures below come
from that run unless the row names another. An earlier clean-checkout run at 2603139 needed two invocations: its
first ended in SIGNOFF FAIL (grid and ir: the spare gates' supply pins were on no net, since odb connects no pin of a
`dont_touch` cell) and a failed four-state own check; `spares.tcl` now connects those pins as it makes the cells
(run record, section Sign-off).

| Target (release 2.1) | Limit | Measured | Run |
|---|---|---|---|
| Die area | <= 24,000 um2 (goal) | 23,908 um2, release 2.0's outline | sign-off goals |
| Hold, both modes, SS/TT/FF | >= 5 ps (goal) | +6.4 ps (FF, both modes) | sign-off slack and goals |
| Setup, both modes, SS/TT/FF | >= 0 | +51.2 ps (func, SS) | sign-off slack |
| Ports and pin order | as release 1.1 | 0 changes of either | sign-off frozen (against the 1.0 floorplan) |
| Routing and DRC | clean | 0 router violations; routing passed; drc 0 judged markers (54 of 266 windows) | sign-off routing, drc |
| Static IR drop per rail | <= 3% | VDD 0.97%, VSS 1.13% (estimates) | sign-off ir |
| Power at SS, workload run | none | 81.02 mW (estimate) | sign-off power |
| Slew, capacitance | Liberty | worst slew 262.1 ps (FF), no violation | sign-off electrical, `make compact-spare-check` |
| Clock-pin slew at TT | <= 60 ps | 39.2 ps | `make compact-spare-check`, sign-off clocks |
| core_clk insertion / skew at SS | <= 350 / 80 ps (plan goals 300 / 60) | 307.9 / 60.2 ps (10,631 sinks): limits met, goals missed by 7.9 and 0.2 ps | `make own-signoff-compact-spare` (clock-report) |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 129.5 to 137.8 / 7.3 to 9.3 ps (213 sinks each) | same |
| Gray buses, delay / spread | <= 500 / 100 ps | SS 145.9 / 23.5 ps, FF 78.0 / 12.4 ps, worst of the eight | same (gray-report) |
| SLVT share | <= 32% | 17.76% | same (vt-report) |
| Utilization | 66.2% +- 1 at the floorplan with the fabric (typed die) | 66.16% | `make check-floorplan-compact-spare` |
| Scan shift, 13 chains with the spare flops; four-state RTL and netlist (spares left out) | no error | passed; 10 of 10 own checks | `make own-signoff-compact-spare` in the clean-checkout run |
| Spare check | every cluster complete, tied, open; distance <= 16.2 um | 89 complete clusters; largest distance 16.200 um; 10 bad cases fail on their own miss | `make spare-check`, `make spare-check-bad` |
| Spare check in CI | the bad cases in CI | `spares.tcl` on a small placed block (11 clusters, 198 cells), its spare check and the 10 bad cases, 9 s | `make spare-check-fixture`, in `make ci` |
| Throughput, function, coverage, mutants | as release 1.1 | 8,000 Mb/s; bench, gate-level bench, equivalence passed; coverage 99.7% / 98.0%; mutants 96.7% / 85.0% | sign-off |
| Detailed route | one at a time, capped at 16 passes | 19,356, 1,563, 879, 6, 1, 1, 0 in 59.2 min at 12 threads, 28.2 GB router peak | clean-checkout run (run record, section Step 3) |
| `make signoff-compact-spare`, clean checkout | one uninterrupted run | 3 h 1 min 30 s, exit 0, peak 28.9 GB resident | run record, section Whole run with the final files |

| Fabric (release 2.1) | Value | Run |
|---|---|---|
| Clusters | 89: 79 on the grid, 4 lane, 2 hclk, 4 added off the grid | spare check |
| Clusters by clock | `core_clk` 83, `lane_clk0` to `lane_clk3` 1 each, `hclk` 2 | spare check |
| Cells, flops, area | 1,602 cells, 178 flops, 203.73 um2 | spare check |
| Clock sinks added | `core_clk` 166, each lane clock 2, `hclk` 4 | chain list |
| Chains | 0 to 3: 213 flops; 4: 146; 5 to 11: 1,328; 12: 1,326 (release 2.0: 211, 142, 1,307) | chain list, scan-sim |
| Clock power of the spare flops at SS | 212.8 uW: clock-pin internal power 173.6 uW, clock-pin load 82.1 fF switched at 34.6 uW, leakage 4.5 uW (estimate, core_clk period for all) | `scripts/spare_power.tcl` |
| Setup cost of one spare gate 16.2 um from its net, SS | up to 27.3 ps (NAND2x1; 16.7 to 26.3 ps for the other types) | `make spare-cost` |
| Routed endpoints with less setup slack than 27.3 ps, by unit | 0 in every unit (worst setup +51.2 ps) | `make spare-slack` on the clean-checkout layout |

Hold is raised where it was short, not everywhere: release 2.0's 14 ps repair after global route, a second
shift-mode repair on the scan-enable branches with the enable 8 ps early, and the Vt-swap pass to 6 ps after
routing, which made 14 swaps on clock cells and took hold from +0.86 to +6.39 ps. A 22 ps margin on every endpoint
was tried first and stopped at 2,096 buffers with 11,380 endpoints to repair. Against release 2.0 the hold repairs
after the tree and after global route placed 3,258 buffers (3,826).

The released run's placement, tree and global route gave the hold-buffer counts, the wire length and the timing of
the earlier run at 2603139 (whose databases through global route were byte-identical to the working build's); its
databases differ from that run's by the spare cells' supply-pin connections, and its route by 5 and 18 violations
after the first two passes.

Releases 1.0, 1.1 and 2.0 are unchanged: between commit 898d942 (the release 2.0 landing) and commit 22eb1e2 no
file under `rtl/`, `constraints/`, `eco/`, `tb/`, `model/`, `flow/compact/` and no `flow/*.tcl` or `flow/config.mk`
changed (`git diff --stat` empty), the Makefile only gained the release 2.1 includes, the `signoff` target's call of
`signoff-compact-spare` and the CI target `spare-check-fixture`, and `make eco-vt eco-sticky-lanes compact-vt` in
the working build at 22eb1e2 found every stage up to date and ran nothing. `signoff lock` passes (0 of 167 locked
files changed).

Open and known weaknesses of release 2.1:

- The flow's own one-corner check (`make compact-spare-check`, `scan_en` free in shift mode) reads +3.09 ps of hold
  at FF in shift mode, while sign-off reads +6.4 ps. Traced (run record, section Hold and slew after routing): the
  three endpoints under 5 ps are the heads of chains 6 to 8, timed from `scan_in[6]` to `scan_in[8]`, whose budget
  counts from a clock pin that the shift SDC's helper picks at the mean `core_clk` arrival. In the check's session
  the helper runs while `scan_en` is still held at 1, where the stock ICG view passes no edge, so it picks an earlier
  pin than sign-off does; on sign-off's pin those paths have +11.5 to +13.3 ps. No register path is under +6.39 ps
  at FF in either mode. The check is a stage input of release 1.1 and was left as it is.
- core_clk insertion (307.9 ps) and skew (60.2 ps) miss the plan's goals of 300 and 60 ps; the limits are 350 and
  80 ps.
- The largest distance from a cell to a cluster is exactly 16.200 um: the rule holds with no margin (a cell centred
  between four grid points is 8.1 + 8.1 um from each).
- Core chains 5 to 12 now have an even length and deliver their data true at `scan_out`, where release 2.0's
  inverted it (integration notes, section Release 2.1).
- CI runs the spare check and its bad cases on a small placed block, not on the release's layout; on the layout they
  run in the release's own checks.
- `make views-compact-spare` checks the pins against release 1.1's and release 2.0's abstracts, so in a clean
  checkout it first builds those releases' chains (about 7 hours); in the clean-checkout run the two abstracts were
  copied from the working build and named old (`make -o`).

![Final layout of release 2.1](runs/layout.png)

Final layout of release 2.1 (`make compact-spare-picture` on the final database of the compact_spare variant of the
clean-checkout run at 2603139, before the Vt-swap pass, which moves no cell; the run at 43362a6 gave a byte-identical
picture): spare cells in red, FFEs in light blue, MLSEs in
dark blue, traceback in green, elastic buffers and deskew at the west edge, LMS engine in pink, AHB bridge and copy
engine in brown, SRAMs in grey.

## Release 2.0, derivative compact

The derivative carries the function of release 1.1 (the released RTL with the `sticky_lanes` patch, synthesized as in
release 1.1) in a 1.4:1 die typed from its goal: 476 rows, 182.952 x 130.680 um, 23,908 um2, 65.3% utilization at the
floorplan (Kearsarge-RX specification, section Derivative compact). The pins keep the edges and the order of release
1.1 and are placed by the released rules against the new SRAM places; the banks keep their rows, orientations and
channels; the power grid takes its straps from the SRAM columns as before. The route was judged in three steps on
saved databases (run record `runs/compact.rst`): global route without overflow, with demand moved onto M5 and M6; a
first-pass route whose violations, counted by cell type, pointed at pin access of seven complex gate types and of
abutting scan flops, which got padding; and the full route, which converged in five passes (19,192, 1,433, 709, 1,
0) in 42 minutes at 12 threads with a peak of 29.5 GB. The Vt-swap pass of release 1.1 then lifted hold from -3.28
to +2.49 ps with three swaps on clock paths, and no wire was routed again.

**Release 2.0 is signed off in the working build at its die goal**: `signoff run signoff/kearsarge_rx_compact.toml
--record` on the compact_vt layout (flow of commit 13ccde1) ended **SIGNOFF PASS kearsarge_rx-compact: 29 passed**,
with the locked pending list (`tb/pending`, one row that lets an item be listed) and no item listed under it, and
`signoff run signoff/kearsarge_rx_compact.toml --release` on the release tree, commit 84ef389, ended **SIGNOFF PASS
kearsarge_rx-compact: 30 passed** with every recorded figure equal (`runs/release_2_0.rst`).

| Target (release 2.0) | Limit | Measured | Run |
|---|---|---|---|
| Die area | <= 24,000 um2 (goal), <= 28,238 um2 (locked) | 23,908 um2 (182.952 x 130.680 um) | sign-off goals |
| Ports and pin order | as release 1.1 | 0 changes of either | sign-off frozen (against the 1.0 floorplan) |
| Setup, both modes, SS/TT/FF | >= 0 | +14.2 ps (func, SS) | sign-off slack |
| Hold, both modes, SS/TT/FF | >= 0 | +2.49 ps (FF) | sign-off slack |
| Routing and DRC | clean | 0 router violations; routing passed; drc 0 judged markers (54 of 266 windows) | sign-off routing, drc |
| Static IR drop per rail | <= 3% | VDD 0.83%, VSS 1.06% (estimates) | sign-off ir |
| Power at SS, workload run | none | 80.46 mW (estimate) | sign-off power |
| Slew, capacitance | Liberty | worst slew 254.1 ps (FF) | sign-off electrical, `make compact-check` |
| Clock-pin slew at TT | <= 60 ps | 36.3 ps | sign-off clocks |
| core_clk insertion / skew at SS | <= 350 / 80 ps (plan goals 300 / 60) | 311.7 / 56.6 ps: limits met, insertion goal missed by 11.7 ps | `make own-signoff-compact` (clock-report) |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 130.3 to 139.8 / 6.4 to 9.6 ps | same |
| Gray buses, delay / spread | <= 500 / 100 ps | SS 143.3 / 22.3 ps, FF 76.4 / 12.5 ps, worst of the eight | same (gray-report), `runs/gray_buses_routed_compact.rst` |
| SLVT share | <= 32% | 18.14% | same (vt-report) |
| Utilization | 65.3% +- 1 at the floorplan (typed die) | 65.28% (68.92% final) | `make check-floorplan-compact`, vt-report |
| Scan shift, 13 chains; four-state RTL and netlist | no error | passed | own-signoff-compact |
| Throughput, function, coverage, mutants | as release 1.1 | 8,000 Mb/s; bench, gate-level bench, equivalence passed; coverage 99.7% / 98.0%; mutants 96.7% / 85.0% | sign-off |
| Detailed route of the derivative | one at a time, capped at 16 passes | 42.1 min of routing at 12 threads, 29.5 GB peak | `make compact-route` (run record, section Step 3) |

One whole `make signoff-compact` in a fresh clone of commit 98d7a61 with an empty build folder took 2 h 10 min on 12
pinned cores, ended **SIGNOFF PASS kearsarge_rx-compact: 29 passed** and 7 of 7 own checks, and exited 0. Every
database of the derivative came out byte for byte equal to the working build's but the global-route database, which
is 32 bytes longer, with an equal routed database after it (run record, section Whole run from a clean checkout).

Open and known weaknesses of release 2.0:

- The plan's goal of 300 ps core_clk insertion is missed by 11.7 ps (the requirement's limit is 350 ps).
- Padding cut the violations after pass 1 by only 12%. The complex gates' violations lie over their own pins, which a
  free site beside the cell does not reach (run record, section Step 3).
- Hold after the Vt pass is +2.49 ps in the functional mode and +0.57 ps in shift mode at FF by the flow's own
  one-corner check, within a few picoseconds of zero.

Releases 1.0 and 1.1 are unchanged: no stage input of theirs differs from commit 7c20b13 (only the recipes of the
Makefile and `eco/sticky_lanes/sticky_lanes.mk` take the route lock, and `tb/pending` is the locked list), and `make
eco-vt eco-sticky-lanes` in the working build at commit 98d7a61 found every stage up to date and ran nothing.

![Final layout of release 2.0](runs/layout_release_2_0.png)

Final layout of the derivative (compact_vt variant, `make compact-picture` on its final database): FFEs in light
blue, MLSEs in dark blue, traceback in green, elastic buffers and deskew at the west edge, LMS engine in pink, AHB
bridge and copy engine in brown, SRAMs in grey.

## Release 1.1

Release 1.1 adds the lanes of a loss of lock to `STICKY` (bits 7:4 `overflow_lane`, bits 11:8 `empty_lane`), so
that firmware can tell which laser channel ended a lock. It is a functional ECO on the signed-off layout of release
1.0, as a late change reaches a block after release: the RTL change lives as patches in `eco/sticky_lanes/`, which
make applies to a copy in the build folder, and `make eco-sticky-lanes` patches the changed cones into the 1.0 routed
database, routes only the nets that changed or that a new cell covers with every other wire held, repairs that route
where the router's checker finds corner-spacing and end-of-line violations against held wires, and checks hold and
slew at SS, TT and FF before the GDS (run record `runs/eco_sticky_lanes.rst`). The specification gives the register
and what firmware reads for each fault (Kearsarge-RX specification, sections Loss-of-lock status and Changes in
release 1.1).

**Release 1.1 is signed off** on the layout of the stage of commit 376a3b0: `signoff run
signoff/kearsarge_rx_sticky_lanes.toml --record` ended **SIGNOFF PASS kearsarge_rx-sticky_lanes: 29 passed** with an
empty `signoff/pending` (run record, section Sign-off). The ECO's first route had left 130 corner-spacing and
end-of-line violations between its nets and held wires, since the router does not judge these rules against the
special wires that held the untouched nets. Four repairs by the router failed (`eco/sticky_lanes/trials/`, outside
the flow); the stage's repair patches each corner violation with a 1 nm-past rectangle on the ECO's wire and routes
the nets of the other violations again, and was clean by the router's checker after four rounds (run record, section
Repair of the route). One uninterrupted `make signoff` from a fresh clone of commit 92da106 with an empty build
folder, on 8 pinned cores, took 4 h 54 min (13:12 to 18:07), built release 1.0 and the ECO with every database byte
for byte equal to the working build's, ended **SIGNOFF PASS** for both `kearsarge_rx` (28 passed) and
`kearsarge_rx-sticky_lanes` (29 passed) with empty pending lists, passed the own checks on both layouts (6 and 7),
and exited 0 (run record, section Whole run). Figures below are from the working build at commit 376a3b0 unless a
row names another run; the fresh run's sign-off figures equal them, apart from the RTL simulation's run time.

| Target (release 1.1) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `signoff/kearsarge_rx_sticky_lanes.toml` | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed, empty pending list | `signoff run ... --record`, configuration of commit 63cc04a, layout of 376a3b0 |
| Release run, `--release` | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed, the record's 16 figures equal | `signoff run ... --release` at commit 0e3889a (`runs/release_1_1.rst`) |
| Setup / hold, both modes, SS/TT/FF | >= 0 | +7.05 ps / +3.66 ps (FF) | sign-off slack |
| Routing and DRC | clean | router_violations 0; routing and drc (60 of 300 windows) passed | sign-off routing, drc |
| Clock-pin slew at TT | <= 60 ps | 36.6 ps | `make sticky-check`, and sign-off clocks |
| Worst signal slew | <= 320 ps | 295.4 ps (FF) | `make sticky-check` |
| Cells added / removed / swapped | <= 199 added | 199 / 22 / 2 (to SLVT, for setup) | sign-off frozen, goals |
| Nets routed again | <= 550 | 546 | same |
| Ports, pins, outline, placement, clock tree | as 1.0 | kept, except the new flops and removed gates | sign-off frozen |
| New STICKY fields, each lane stopped, slow, fast, all paused | bench | every run passes; each new run fails on the 1.0 RTL | sign-off bench, `make sticky-bench-released` |
| Scan shift, 13 chains, ECO chain list; own checks on the ECO layout | no error; as release 1.0 | passed; 7 of 7 own checks (Gray 144.7/36.4 ps SS, core_clk 296.9/44.1 ps, SLVT 17.86%, utilization 58.67%) | `make own-signoff-sticky` within the uninterrupted `make signoff` of a fresh clone of 92da106, 13:12 to 18:07 |
| ECO stage on 8 threads | against 70 min for the 1.0 ECO's full reroute | 53 min, synthesis to GDS: 19 min to the routed patch and its final report, 25 min for the repair's four rounds and its final report, 9 min for the Vt pass, final report, corner checks and GDS | uninterrupted `make signoff` of 92da106 (run record, section Whole run) |

Release 1.0 stays buildable as released: `rtl/`, the constraints, `flow/` and `flow/config.mk` are unchanged, `make`
still rebuilds its eco_vt database byte for byte (`make eco-vt`), and `make signoff-1.x` signs off both releases.

## Release 1.0

The block is **signed off** on the layout of the closure run (eco_vt variant, flow of commit 5454a64; run record
`runs/closure.rst`). Its full `signoff run signoff/kearsarge_rx.toml --record` ended **SIGNOFF PASS kearsarge_rx**
with an empty `signoff/pending`, and the project's own checks pass. Release 1.0 is the tree of commit 8273bf6: its
`signoff run --release` ended **SIGNOFF PASS kearsarge_rx: 29 passed** (`runs/release.rst`). One whole `make signoff`
from a fresh clone and an empty build folder, on 8 pinned cores, took 3 h 23 min, rebuilt the same routed databases
byte for byte, and ended SIGNOFF PASS with the own checks passing; the clone was fast-forwarded once during the run by
a commit that changes no stage input (section Whole run from a clean checkout of the run record).

![Final layout of release 1.0](runs/layout_release_1_0.png)

Final layout of the closure run: FFEs in light blue, MLSEs in dark blue, traceback in green, elastic buffers and
deskew at the west edge, LMS engine in pink, AHB bridge and copy engine in brown, SRAMs in grey. The picture was
drawn from the ECO variant; the eco_vt variant differs from it only in the implant layers of four clock cells.

## Targets and results

Figures from the full `signoff run signoff/kearsarge_rx.toml -j 7 --record` (which wrote `runs/signoff.csv`) and
`make own-signoff` on the eco_vt variant of the closure run (flow of commit 5454a64: the ECO at 5 ps, then Vt swaps
on clock paths), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 7,990 Mb/s | 8,000 Mb/s | signoff bench |
| Setup, both modes, SS/TT/FF | >= 0 | +37.9 ps (func, SS) | signoff slack |
| Hold, both modes, SS/TT/FF | >= 0 | +3.65 ps (FF) | signoff slack |
| Clock-pin slew at TT | <= 60 ps | 36.6 ps | signoff clocks |
| Slew, capacitance, port buffers | Liberty and SDC; every port | met | signoff electrical |
| Static IR drop per rail | <= 3% | VDD 0.83%, VSS 1.12% (estimates) | signoff ir |
| Power at SS, workload run | none | 81.05 mW (estimate) | signoff power |
| Die area | <= 28,238 um2 | 28,238 um2 (198.828 x 142.020 um) | signoff goals |
| Equivalence, netlist to RTL | proved | passed | signoff equiv, rtl |
| Crossings | a scheme each | 9 entries hold | signoff crossings |
| Gate-level bench | every run | 22 runs pass on both netlists | signoff gatesim |
| Routing, DRC, LVS | clean | 0 router violations; routing, drc (60 of 300 windows), lvs passed | signoff |
| core_clk insertion / skew at SS | <= 350 / 80 ps (goals 300 / 60) | 296.9 / 44.1 ps | `make clock-report`, extracted |
| Lane clocks insertion / skew at SS | <= 350 / 80 ps | 130.7 to 135.0 / 7.0 to 7.8 ps | same |
| Gray buses, delay / spread at SS | <= 500 / 100 ps | 144.7 / 36.5 ps, all eight | `make gray-report`, `runs/gray_buses_routed.rst` |
| Gray buses, delay / spread at FF | <= 500 / 100 ps | 77.0 / 19.8 ps, all eight | same |
| SLVT share | <= 32% | 17.88% | `make vt-report` |
| Utilization | 56% at the floorplan | 56.01% (58.60% final) | `make check-floorplan`, `make vt-report` |
| Scan shift, 13 chains | no error | no error | `make scan-sim` |
| Four-state run | no unknown control output | passed | `make fourstate` |
| Cells, synthesized | <= 156,000 logic cells (1.5 x the 104,000 planned) | 77,595 (82,735 with buffers and ties) | signoff size |
| Coverage, lines / branches | >= 90% / 90% | 99.7% / 98.0% | signoff coverage, and CI |
| Mutants, all / control | >= 85% / 70% | 96.7% / 85.0% (90.0% by the main bench alone) | signoff mutants |

SRAM-based figures (power, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates. The
SDC limits no clock-path slew beyond the Liberty and sign-off limits, so there is no own check of it.

## Status

Closed in the closure run, each at its cause (run record `runs/closure.rst`):

- Static IR drop: the M7 and M9 straps take their pitch (9.817 um) and place from the SRAM columns, and M8 runs at
  10.8 um. VDD fell from 4.96% to 0.83% and VSS from 2.74% to 1.12% (`runs/ir_map_before.png`,
  `runs/ir_map_after.png`); the derivation is in the plan (Kearsarge-RX specification, section Power grid).
- Hold in shift mode: hold is repaired in shift mode and again in the functional mode after the tree, after global
  route (10 ps) and in the ECO (`flow/shift_hold.tcl`). The lane-input misses are gone.
- Hold after the ECO's reroute: the reroute left one scan step at -3.4 ps at FF. `flow/eco_vt.tcl` swaps cells on
  the clock paths below the launch/capture common point (LVT and SLVT differ only in implant layers, so no wire
  moves): four swaps, hold +3.65 ps, setup +37.9 ps. Four earlier attempts are recorded (reroute of every wire,
  touched nets only, single-cell Vt swaps, ECO at 10 ps).
- Clock-pin slew: leaves are split over 28 ps at SS with placement wires, from the measured 1.86 ratio of routed TT
  slew to that estimate; worst 36.6 ps at TT, against 61.6 ps.
- Scan port buffers are made in the flow after the re-stitch; the ECO added none.
- Layer adjustments of 0.55 and 0.40 on M3 and M4 moved 25,000 um of global-route demand to M5 and M6; detailed-route
  violations after pass 0 stayed near 18,000, since most lie on M2 at the pins.

Open and known weaknesses:

- Release 1.1's route repair rests on the router's checker (`drt::check_drc`) over the ECO's area, in strips, and
  leaves 13 markers of one ECO net alone that the checker reports in every round; sign-off, which runs the same
  checker on three tilings, reports none of them, and its DRC deck ran over all three places in the release 1.1 run
  with no judged marker (run record ECO sticky_lanes, section The stage). The patch rectangles are drawn from the
  checker's marker boxes, not from a rule of their own.
- `write_wires` in `eco/sticky_lanes/wire_io.tcl` writes a patch rectangle of a wire that `read_wires` encoded as an
  empty one; the flow never writes wires with it (only a first form of a repair trial did).
- The ECO's top-level benches never reach a loss before the lock has waited once, and `sticky_clear_event` judges
  the lane fields against bits 0 and 1. Unit benches of the patched `deskew_ctrl` and `ahb_regs` now cover both
  (`make sticky-unit-bench`, in CI), and each of their 11 mutants fails them (`make sticky-unit-bench-bad`). The
  waited-for-lanes register has had a reading of its own since (design review, last section), which found no fault.
- The uninterrupted `make signoff` ran at commit 92da106. Later commits add the unit benches (not read by sign-off's
  bench check or any layout stage), the per-corner SPEF read of `make timing-report` (outside `make signoff`), and
  documents; CI ran on 0a836e3 (9 passed, 0 failed). With the clone fast-forwarded to df7105f after the run, `make
  eco-vt eco-sticky-lanes` in its build folder remade only the patched copy and ran no stage.

- The ECO still routes every signal wire again (about 70 minutes): routing only the touched nets stopped twice with
  DRT-1231 on an untouched SE pin.
- DRC ran on 60 of the die's 300 windows, as sign-off samples them.
- `flow/pdn.tcl` reports strap pairs 0.8 um (M9) and 0.27 um (M7) east of where pdngen puts them, since pdngen takes
  the offset as a strap's centre line; every column still has both pairs over it.
- The hold margin left at sign-off is 3.65 ps; flat timing at the chip level can read a block's hold a few
  picoseconds worse than the block alone, which the chip team should check with the views.

`make signoff-1.x` runs every stage to GDS of release 1.0 and of the ECO, then every `signoff` check of both
configurations with `--record` and the project's own checks on both layouts. `make views` builds the hand-off views of release 1.1 from the sticky_lanes variant
(`VIEWS_VARIANT=eco_vt` those of release 1.0; doc/integration.rst lists them), and checks that the abstract's pins
equal those of release 1.0; they were built at commit 298c78f. `make views-compact` builds those of release 2.0 in
`build/views_compact` and checks each pin's edge, layer and order against release 1.0's abstract; they were built
in the working build on the tree of commit 98d7a61 (0 misses).

The level is flat, so its sign-off timing is the flat timing.

## RTL freeze

RTL freeze is declared on the RTL of commit 98e4e37; `rtl/` has not changed since commit dfebb71, and no report of
the closure run called for an RTL change. The outline that the first synthesis gives is now a locked goal: 82,744
cells, 11,065.4 um2 of standard cells (11,898.5 um2 with scan flops) and 3,511.2 um2 of SRAMs, core 27,517 um2 at
56%, die 198.828 x 142.020 um (28,238 um2), aspect 1.400. The size by unit against the plan is in the plan
(Kearsarge-RX specification, section Size by unit).

## Test command

    bash .ci/run

It runs `make ci`, as two groups side by side (shell jobs, since `make -j` would reach the flow's own make and run
its stage goals out of order). The sources and simulations: `signoff run signoff/kearsarge_rx.toml --only
lock,design,bench,coverage,mutants`, and `--only lock,design,bench` of releases 1.1 (`kearsarge_rx_sticky_lanes.toml`),
2.2 (`kearsarge_rx_marker_guard.toml`) and 2.4 (`kearsarge_rx_compact_lp.toml`) on their patched copies; the unit
benches of release 1.1's `deskew_ctrl` and `ahb_regs`, of release 2.2's `lane_deskew`, of the SRAM wrappers and of
release 2.4's mended `lane_deskew`, each
with its mutants and its run on the module before the change; release 2.4's main bench on release 2.3's function,
which must fail in the relock case (`make lp-bench-released`); the control bench; the four-state simulation and its
failing case; the flow-log check's bad input; the pin-order check's bad inputs; and release 2.1's spare check with
its ten bad cases on a small placed block. The flows: release 1.0 through global placement, with
`scripts/check_placed.tcl` in both modes (every endpoint constrained with `scan_en` free in shift mode, names matched,
SRAMs legal, supplies connected) and its shift-mode bad case (`make ci-shift-bad`), the floorplan check and its bad
input, and `signoff run --early` on the placed database; and the derivative's floorplan with its outline and
utilization check (`make ci-compact-floorplan`). The metal-only ECO's own checks of release 2.2 (guard netlist bench,
in-use spare check, mask list) left CI with release 2.4, whose layout does not use them, and ran in CI up to commit
5635b40.

On a clean clone of 9340616 with an empty HOME and 3 of the machine's cores it took 22.0 minutes (02:10 to 02:32;
ci-sim 22 passed, ci-layout 2 passed, 0 failed). Later commits change only this README. CI leaves out the layouts past placement, the routes and the full
sign-off, which `make signoff` runs. `make own-checks-bad` shows each own check of release 1.0 failing on its bad
input.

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
| `flow/` | ORFS settings and hooks by stage, the routed-database hold ECO and the Vt-swap ECO |
| `eco/sticky_lanes/` | release 1.1: RTL and bench patches, the ECO stage's scripts, the patched copy's design file |
| `flow/compact/` | release 2.0: the derivative's settings, typed outline, pin placement, padding, global-route hooks, Vt pass, make targets and views |
| `flow/compact_spare/` | release 2.1: the spare fabric, its hooks, Vt pass, spare check targets and views |
| `eco/marker_guard/` | release 2.2: RTL and bench patches, the guard netlist and its generator, the patch, hold and route stages, spare check, mask list, benches and views |
| `flow/compact_lp/` | releases 2.3 and 2.4: the power patch, the relock mend and its bench case, the SRAM-gate tree hooks, the routed ECO, the Vt pass, the wrappers' unit bench, power analysis targets and views |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of the releases and the locked limits (the locked pending list is `tb/pending`) |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records, layout picture, `signoff.csv` (written by `signoff run --record`) |
