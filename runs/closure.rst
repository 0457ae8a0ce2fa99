Closure run
===========

This run took the frozen RTL through every stage again with the flow of commit 1fbc1f5, which changes the power
grid, the hold repair, the clock-leaf split, the scan port buffers and the global-route layer adjustments, and then
through the hold ECO. Each class of miss of the first full pass (run record First full pass to GDS and sign-off) is
taken at its cause below. Figures are sign-off's unless a line names the flow or an own script. SRAM-based figures
(power, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

The stages ran one after another in one build folder with 8 threads (``make place``, then ``make eco``), and the
sign-off run read that folder. It was not a single ``make signoff`` from a clean checkout; the make stamps hash each
stage's inputs, so ``make signoff`` in this folder reuses the stages and reruns only sign-off and the own checks.

Power grid
----------

Cause: the M7 and M9 straps stood 21.6 um apart from the core's west edge, so the east bank column (x = 189.4 um to
197.7 um) had none over it and drew its current sideways along M6 from x = 177 um. Fix (``flow/pdn.tcl``): the
upright M7 and M9 straps take their pitch and place from the SRAM columns, 9.817 um (five pitches across the span
of the four bank columns), each pair centred on a column, and M8 runs at 10.8 um. The derivation is in the plan
(Kearsarge-RX specification, section Power grid). The flow's log:

.. code-block:: text

   PDN: SRAM column at x = 131.912 um, 16.720 um wide, M9 pair centred 2.744 um away
   PDN: SRAM column at x = 144.472 um, 8.360 um wide, M9 pair centred 0.001 um away
   PDN: SRAM column at x = 164.830 um, 8.360 um wide, M9 pair centred 0.723 um away
   PDN: SRAM column at x = 173.200 um, 8.360 um wide, M9 pair centred 0.724 um away
   PDN: SRAM column at x = 193.558 um, 8.360 um wide, M9 pair centred 0.000 um away
   PDN: M7 and M9 pitch 9.817 um, M9 offset 3.555 um, M7 offset 5.139 um, first M9 strap 3.555 um from the
        core's west edge, last 1.790 um from its east edge

.. list-table:: Static drop at SS, sign-off's ir check
   :header-rows: 1

   * - Rail
     - First full pass (ECO variant of 453d12c)
     - This run, flow's final layout
   * - VDD
     - 4.96% (31.2 mV) at ``u_tb1/u_bank1``
     - 0.83% (5.2 mV)
   * - VSS
     - 2.74% (17.3 mV) at ``u_tb1/u_bank1``
     - 1.12% (7.1 mV) at ``u_tb1/u_bank0``
   * - Feed points
     - 9 M9 pin shapes a rail
     - 20 M9 pin shapes a rail

``runs/ir_map_before.png`` and ``runs/ir_map_after.png`` show the worst drop in each 2 um bin, VDD left and VSS
right, blue for none through green and yellow to red at the 3% budget, white over it
(``python3 scripts/ir_map.py IR_FOLDER 0.63 OUT.png`` on sign-off's ``ir`` folder). Before, the east column is white
on VDD; after, no bin passes about a third of the budget.

Hold in both modes
------------------

Cause: the flow and the ECO repaired hold in the functional mode only, and the shift SDC gives every port a 0 ps
minimum delay at the mean clock arrival, where the functional SDC gives the lane inputs 100 ps at the pin. A first
try of a shift pass also showed that OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the
elastic-buffer words behind their gates were untimed in shift mode. Fix (``flow/shift_hold.tcl``): after the
functional repair, hold is repaired in shift mode with ``scan_en`` left free, and then checked and repaired again in
the functional mode, after the tree (5 ps), after global route (10 ps, ``flow/grt_post.tcl``) and in the ECO
(5 ps). Reading the SDCs in turn was checked on the previous tree database: the functional mode read after the shift
mode gives the same constraints as a first read once the wires are estimated before each read (the port delays sit
at the mean clock arrival).

The global-route margin comes from the previous run (5_1_grt.odb with its guides against the routed, extracted
6_final.odb, 23,234 register data endpoints at FF): routed minus global-route hold slack had a 1st percentile of
-18.8 ps over all endpoints but -4.3 ps over the 8,580 endpoints under 20 ps, and 2,954 endpoints sat between 12 and
15 ps, mostly shift steps within one leaf, so 10 ps covers the near endpoints without buffering that band.

.. list-table:: Hold repair by stage (flow's figures, FF)
   :header-rows: 1

   * - Stage
     - Functional repair
     - Shift pass
     - Functional recheck
   * - clock tree (5 ps)
     - 1,527 endpoints, 1,194 buffers
     - 544 endpoints (worst -18.9 ps), 9 buffers
     - none
   * - global route, stock (5 ps)
     - 237 endpoints, 212 buffers
     -
     -
   * - global route, both modes (10 ps)
     -
     - 840 endpoints (worst +3.6 ps), 206 buffers
     - 1 endpoint, 1 buffer
   * - ECO on the routed layout (5 ps)
     - 12 endpoints (worst -3.4 ps), 2 buffers
     - none
     - none

On the flow's final layout, sign-off found one hold miss, -3.4 ps at FF in both modes, from
``u_tb0/decision_valid`` to the SI pin of ``u_mlse1/reference[9].metric_carry[3]``, which the ECO repairs. The shift
misses on the lane inputs (-1.5 ps, 7 endpoints, in the first full pass) are gone.

Clock-pin slew
--------------

Cause: the router hangs half of some leaves on one long M2/M3 branch. On the first full pass, routed slew at TT came
out up to 1.86 times the flow's estimate at SS with placement wires (61.5 ps for 33.0 ps on a ``u_ffe1`` leaf, 500
leaves of 8 or more flops compared), and the tree split only leaves over 50 ps. It was already 59.5 ps on the base
layout, so the ECO's reroute was not the cause. Fix (``flow/cts.tcl``): a leaf is split when its worst register
clock pin is over 28 ps at SS with placement wires, so that the worst ratio seen gives 52 ps at TT, 8 ps under the
limit. 97 leaves were split (5 before), and the balancing then took 397 buffers (336 before).

.. list-table:: Clock figures at SS, flow's final layout against the first full pass
   :header-rows: 1

   * - Figure
     - First full pass (ECO variant of 453d12c)
     - This run, flow's final layout
   * - worst register clock-pin slew at TT (sign-off)
     - 61.6 ps
     - 37.1 ps
   * - ``core_clk`` insertion / skew (``make clock-report``)
     - 295.9 / 52.4 ps
     - 297.5 / 53.0 ps
   * - lane clocks insertion / skew
     - 130.2 to 136.3 / 6.3 to 8.2 ps
     - 130.8 to 134.9 / 6.9 to 7.7 ps

Scan ports and the ECO
----------------------

The 26 scan ports and ``scan_en`` are now buffered in the flow, after the chains are stitched again
(``flow/port_buffers.tcl``, shared with the ECO), so the ECO added no port buffer (16 before). With a 5 ps hold margin
the ECO found 12 endpoints under it (worst -3.4 ps), added 10 cells (2 hold buffers) on 20 nets, and repaired every
endpoint to +5.1 ps or more on the extracted wires of the flow's layout.

Three attempts were made at routing that change:

1. Every wire routed again from the guides (the ECO as committed in 1fbc1f5): 18,076, 1,408 and then 21, 8, 7, 7, 0
   violations, 0 at the end, in about 70 minutes. The reroute moved the clock and data wires of one scan step, and
   sign-off then found ``hold/func/FF`` and ``hold/shift/FF`` at -3.4 ps from ``u_tb0/decision_valid`` to the SI pin
   of ``u_mlse1/reference[9].metric_carry[3]``, a step that the repair had left at +5.1 ps.
2. Only the touched nets routed again, from the same base database: the router stopped in its first pass, 8 minutes
   in, with ``[ERROR DRT-1231] Pin u_mlse3/next_state\[1\].difference01\[1\]$_DFF_P_/SE does not have access
   point``, after 665 violations. The first full pass's attempt had stopped the same way in its third pass, on the SE
   pin of ``u_ffe1/active_weight[49]``, with no new cell within 3 um; that pin's net was not among the touched ones
   (``scan_en`` was buffered at the port, and the SE pin hangs on a repair buffer's net of 19 pins). Pin access
   computed afresh on that routed database gives every pin an access point (``#stdCellPinNoAp = 0``), the SE pin
   one, as stored. So the miss arises inside the router's repair passes, which rip up untouched nets near the new
   cells and then find their pins' access points covered by wires already in the database.
3. No routing at all, same-footprint Vt swaps on the routed layout (OpenSTA with the flow's SPEF, which gives
   sign-off's -3.36 ps for the path): the capture flop in SLVT reaches -5.8 ps, the launch leaf buffer
   (``clkbuf_leaf_19_core_clk_regs``) in LVT -2.3 ps. The library has no slower flavor of the flop or buffers within
   the flow's LVT and SLVT sets.

A fourth attempt repaired to 10 ps before routing every wire again (section ECO at 10 ps). It met hold and broke a
slew limit, so the committed ECO stays at 5 ps, and the layout of attempt 1 is the one judged below.

Routing resources
-----------------

The 887 nets over 50 um ran 88 to 94% of their length on M2 to M4 in the first full pass, while M5 to M7 carried
6.3, 4.4 and 0.1% of their adjusted capacity. M3 and M4 now give up a further tenth of their capacity at global
route (``flow/grt_pre.tcl``: 0.60, 0.55, 0.40 on M2, M3, M4).

.. list-table:: Global and detailed route
   :header-rows: 1

   * - Figure
     - First full pass (98e4e37)
     - This run
   * - global-route demand M2 / M3 / M4 / M5 / M6 / M7
     - 167,559 / 217,357 / 196,847 / 42,212 / 22,797 / 550
     - 167,567 / 205,815 / 182,894 / 57,355 / 34,214 / 564
   * - overflow
     - 0
     - 0
   * - detailed-route violations after passes 0, 1, 2 ... 6
     - 18,462, 1,732, 802, 14, 4, 4, 0
     - 18,160, 1,401, 703, 25, 6, 6, 0
   * - pass 0 / whole detailed route
     - 17 min / 1 h 06 min
     - 22 min / 1 h 08 min (the CI trial ran beside it on 7 other cores)

Two thirds of the pass-0 violations are on M2 (end-of-line keep-out 5,742 and recheck 4,598 in the first full pass),
where the cells' pins are reached, so moving long nets up changed their number little. The adjustments stay, since
without them the first route met 26,392 violations after pass 0.

Sign-off of the ECO at 5 ps
---------------------------

``signoff run signoff/kearsarge_rx.toml -j 7 --record`` on the ECO variant routed in attempt 1, with the two hold
items in ``signoff/pending``, took 18 minutes:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 220 s
           fail hold/func/FF: -0.00336 ns (at least 0), u_tb0/decision_valid$_SDFF_PP0_/QN to
                u_mlse1/reference[9].metric_carry[3]$_DFF_P_/SI; 1 of 23586 endpoints miss, by 0.00336 ns in all
           fail hold/shift/FF: -0.00336 ns (at least 0), same path; 1 of 23548 endpoints miss
   PASS  ir           2 of 2 items passed, 904 s
   PASS  drc          3 of 3 items passed, 992 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
           note: 43237 markers lie in 17 rules that stock blocks break too, and are not judged
   figures: bench_throughput_mbps=8000 synth_cells=82735 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12606
            wire_length_um=3.7185e+05 power_mw=81.054 period_ns=0.94118 setup_slack_ns=0.038198 hold_slack_ns=-0.00336
   SIGNOFF OPEN kearsarge_rx (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every other check passed: lock, design, bench (8,000 Mb/s), coverage, mutants, gatesim (22 runs), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, lvs, drc (60 of 300 windows), power (81.1 mW at SS), ir (VDD
0.83%, VSS 1.12%), corners, parasitics, clocks (worst clock-pin slew 36.6 ps at TT, ``core_clk`` skew 39.3 ps),
electrical, sdc, constrained, exceptions and goals (die 28,238 um2 against at most 28,238).

``make own-signoff`` on the same layout (6 passed, 0 failed, 6 minutes): ``core_clk`` insertion 296.9 ps and skew
52.5 ps at SS, lane clocks 130.7 to 135.0 ps and 7.0 to 7.8 ps, Gray buses 144.7 / 36.5 ps at SS and 77.0 / 19.8 ps
at FF (all eight, ``runs/gray_buses_routed.rst``), SLVT 17.88%, utilization 58.60% (56.01% at the floorplan), scan
shift through all 13 chains without error, four-state run and floorplan targets met. ``make own-checks-bad``: each of
the four own checks failed on its bad input.

Known weakness in ``flow/pdn.tcl``: it takes ``add_pdn_stripe -offset`` as a strap's edge, and pdngen takes it as the
strap's centre line, so every M9 pair lies 0.8 um and every M7 pair 0.27 um west of the centre that the log reports.
Each bank column still has both pairs within its width (the nearest M9 pair is at most 1.52 um off a bank column's
centre, against 1.78 um of room).

ECO at 10 ps
------------

The same ECO with a 10 ps hold margin (run as its own variant, ``eco10``, from the same base database) found 121
endpoints in the functional mode and 33 in shift mode, added 59 hold buffers (131 cells on 262 nets in all), and
routed every wire again: 18,140, 1,508, 11, 6, 6 and then 0 violations, about 70 minutes. ``signoff run --only
slack,electrical -D variant=eco10``:

.. code-block:: text

   fail slew/shift/FF: 32 pins over; worst u_mlse2/_10753_/B 0.3413 ns (at most 0.32), u_mlse2/_10754_/A2 0.3412 ns
   fail slew/shift/SS: 12 pins over; worst u_mlse2/_10753_/B 0.3239 ns (at most 0.32)
   figures: period_ns=0.94118 setup_slack_ns=0.037306 hold_slack_ns=0.00537

Hold was met in both modes at every corner (+5.4 ps), but the reroute raised the slew of one ``u_mlse2`` net over
the Liberty limit, as in the first full pass, after the ECO's slew repair had run on the old wires. No whole sign-off
run was made on this layout. What would close both is an ECO whose changes keep the other wires, which the router
has refused twice here (DRT-1231), or a slew and hold repair that runs after the reroute and changes no footprint.

Hold ECO by Vt swaps on clock paths
-----------------------------------

Attempt 3 above swapped one cell at a time, the capture flop and the launch leaf buffer. A swap on a clock path moves
a whole branch, though, and the capture path of this step has two LVT cells below the point where it parts from the
launch path: ``u_mlse1``'s pipeline clock gate and the balancing buffer ahead of it. ``flow/eco_vt.tcl`` (stage
``eco_vt``, run after the ECO by ``make eco-vt``) reads the ECO's routed database with the flow's extracted
parasitics at both corners and, for each endpoint under a 2 ps hold margin in either mode, walks both clock paths
up from the registers and tries the cells below their common point: capture cells from LVT to SLVT, launch cells
from SLVT to LVT. A swap stays only if the worst hold slack over both modes and both corners rises and the worst
functional setup slack stays at or above zero. The LVT and SLVT cells differ only in their implant layers (the
platform's LEF macros are the same but for the LVTN/LVTP and SLVTN/SLVTP layers), so no pin, obstruction or wire
moves, and only the GDS changes. On the ECO layout of attempt 1 (11 minutes with the final report and GDS):

.. code-block:: text

   ECO Vt: before, worst hold -3.36 ps, worst setup 38.20 ps, 1 endpoints below 2.0 ps
   ECO Vt: u_mlse1/u_gate_pipeline/u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL kept, worst hold -3.36 -> -1.38 ps
   ECO Vt: u_mlse1/u_gate_pipeline/clkbalance_1674747 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL kept, worst hold
           -1.38 -> 0.32 ps
   ECO Vt: clkbuf_leaf_19_core_clk_regs BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L kept, worst hold 0.32 -> 1.41 ps
   ECO Vt: clkbuf_1_1_0_core_clk_regs BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L kept, worst hold 1.41 -> 3.65 ps,
           worst setup 37.94 ps
   ECO Vt: after, 4 cells swapped, worst hold 3.65 ps, worst setup 37.94 ps, 0 endpoints below 2.0 ps

The first try measured setup in shift mode too, with ``scan_en`` free as in the hold repair; that mode then times
functional paths at the shift clock's edges (-5.3 ns), which rejected every swap, so setup is now taken from the
functional mode alone. Shift-mode setup, judged by sign-off with ``scan_en`` held, keeps hundreds of picoseconds.

``signoff run signoff/kearsarge_rx.toml -j 7`` on the eco_vt layout, built stage by stage in the closure run's
folder (commit 5454a64's flow), started while the two hold rows were still in ``signoff/pending``, 17 minutes:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 279 s
           fail pending/hold/func/FF: nothing fails under the pending row kearsarge_rx:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row kearsarge_rx:slack:hold/shift/FF: remove the row
   figures: bench_throughput_mbps=8000 synth_cells=82735 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12606
            wire_length_um=3.7185e+05 power_mw=81.05 period_ns=0.94118 setup_slack_ns=0.037941 hold_slack_ns=0.003648
   SIGNOFF FAIL kearsarge_rx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every other check passed, ``record`` with 16 of 16 figures within tolerance. The slack check failed only on the two
pending rows, which no miss stands under any more: hold +3.65 ps and setup +37.9 ps in both modes at every corner.
Worst signal slew 0.295 ns at FF (limit 0.32), clock-pin slew 36.6 ps at TT, IR drop VDD 0.83% and VSS 1.12%,
power 81.05 mW (estimates). The rows were removed from ``signoff/pending``.

With ``signoff/pending`` empty, ``signoff run --only slack`` on the same layout: ``PASS slack 36 of 36 items
passed``, hold +3.65 ps, setup +37.9 ps.

Sign-off of the eco_vt layout
-----------------------------

``signoff run signoff/kearsarge_rx.toml -j 7 --record`` on the eco_vt layout with ``signoff/pending`` empty (working
tree of commit af1e5a3, same build folder), 17 minutes, beside the clean-checkout run's detailed routing on 8 other
cores. It wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 209 s
   PASS  clocks       40 of 40 items passed, 485 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  drc          3 of 3 items passed, 912 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=8000 synth_cells=82735 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12606
            wire_length_um=3.7185e+05 power_mw=81.05 period_ns=0.94118 setup_slack_ns=0.037941 hold_slack_ns=0.003648
            timed_endpoints=47309 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 28 applicable checks passed, among them lock, design, bench (8,000 Mb/s), coverage (lines 99.7%, branches
98.0%), mutants (96.7% and 85.0%), gatesim (22 runs), size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, lvs, drc (60 of 300 windows), power (81.05 mW at SS, estimate), ir (VDD 0.83%, VSS 1.12%,
estimates), corners, parasitics, clocks (clock-pin slew 36.6 ps at TT), electrical (worst signal slew 0.295 ns at
FF), sdc, constrained, exceptions and goals (die 28,238 um2).

``make own-signoff`` on the same layout (6 passed, 0 failed): ``core_clk`` insertion 296.9 ps and skew 44.1 ps at SS
(52.5 ps before the swaps, since the gated ``u_mlse1`` branch now arrives earlier), lane clocks 130.7 to 135.0 ps and
7.0 to 7.8 ps, Gray buses 144.7 / 36.5 ps at SS and 77.0 / 19.8 ps at FF (``runs/gray_buses_routed.rst``), SLVT
17.88%, utilization 58.60%, scan shift through all 13 chains, four-state run and floorplan targets met. Its first
run failed in ``make scan-sim``: the netlist's SLVT clock gate had no simulation model (``Unknown module type:
ICGx1_ASAP7_75t_SL``), which commit af1e5a3 adds.

``make views`` at commit af1e5a3 built every view from this layout; each Liberty view was written in its own session,
from the final SDC without ``set_driving_cell``: ``hclk`` clock-tree arcs 79.4 to 99.9 ps at SS and 61.5 to 79.8 ps
at FF, ``core_clk`` 205.0 to 279.4 ps and 135.2 to 193.4 ps, ``dec_data[0]`` clock-to-output 338.2 ps at SS and
204.6 ps at FF at the smallest load. ``scripts/lef_check.tcl``: 231 signal pins, supply pins on M8 and M9, no
obstruction above M7.

Whole run from a clean checkout
-------------------------------

``make signoff`` in a fresh clone of commit 5454a64 with an empty build folder, pinned to 8 cores (``taskset -c
0-7``, ``NUM_CORES`` 8, ``SIGNOFF_CORES`` 8), from 18:06 to 21:29, 3 hours 23 minutes, exit status 0. About 50 minutes
in, while the clock tree was built, the clone was fast-forwarded to commit af1e5a3, which adds the simulation model of
the SLVT clock gate (needed by ``make scan-sim`` on the eco_vt netlist) and this record, and changes no input of any
flow stage. Every stage ran in that run: synthesis, floorplan, placement, clock tree, global route, detailed route
(63.5 minutes; 18,160, 1,401, 703, 25, 6, 6 and 0 violations), final report and GDS, the hold ECO (10 cells on 20
nets, every wire routed again: 18,076 violations after pass 0, 0 at the end), the Vt-swap stage (the same four swaps,
worst hold -3.36 to +3.65 ps), sign-off and the own checks.

The routed databases came out byte for byte as in the stage-by-stage build above: ``6_final.odb`` of the base, ECO and
eco_vt variants are identical (``cmp``). The GDS files have the same size and differ in 990 bytes, as the write dates
in a GDS's library and structure records would; they were not compared further. The run's sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 170 s
   PASS  drc          3 of 3 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 905 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=8000 synth_cells=82735 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12606
            wire_length_um=3.7185e+05 power_mw=81.05 period_ns=0.94118 setup_slack_ns=0.037941 hold_slack_ns=0.003648
            timed_endpoints=47309 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

then ``make own-signoff``: 6 passed, 0 failed (``core_clk`` 296.9 / 44.1 ps, SLVT 17.88%, utilization 58.60%, scan
shift through all 13 chains). The ``runs/signoff.csv`` that it wrote is the committed one, line for line.
``signoff/pending`` was empty. ``make own-checks-bad`` on the eco_vt layout (stage-by-stage build): each of the four
own checks failed on its bad input. Two further draws of the DRC windows (``signoff run --only drc --seed 2`` and
``--seed 3``, 60 windows each) also passed; the draws may overlap.
