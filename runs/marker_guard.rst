ECO marker_guard
================

Release 2.2 lets a lane's marker detector match only once its history holds 15 symbols popped since its last reset,
so that a marker beginning with level-0 symbols can't lock early after a core or lane reset. It is a metal-only ECO on
release 2.1's signed-off final database (``compact_spare_vt``): the guard of each lane is made of spare cells of the
fabric, which keep their masters and places, and only the touched nets are routed, every other wire held.
``make marker-final`` runs the stage from ``eco/marker_guard/``. The figures below come from the stage at commit
fee47cd (patch, route and repair) and at the commit after it (hold stage and final report) in the working build,
whose release 2.1 databases are those of the clean-checkout run of release 2.1 (run record Spare cells, section Whole
run with the final files).

Join point
----------

The match register's next state has a set term, in which the pop term (``~pop`` into the OR4 ``_1832_``) meets the
32-bit compare, and a hold term gated by the clear term (the OR3 ``_1834_`` of the lane's reset, ``locked`` and
``flush``). The guard can join either. The two forms differ in the state with ``matched`` high and the count below
15, and equivalence compares each register's next state, so the point was chosen first and the RTL patch written in
that form. ``make marker-join-point`` read the setup slack at SS on release 2.1's routed database:

.. list-table::
   :header-rows: 1

   * - Lane
     - Match register D (ps)
     - Pop term, ``_1832_/A`` (ps)
     - Clear term, worst load of ``_1834_`` (ps)
   * - 0
     - 382.6
     - 558.7
     - 532.6
   * - 1
     - 347.4
     - 549.0
     - 533.3
   * - 2
     - 360.2
     - 495.9
     - 522.8
   * - 3
     - 278.7
     - 465.2
     - 462.3

The worst pop term has 465.2 ps against 462.3 ps for the clear term, so the guard joins at the pop term and the RTL
patch gates the set term (``pop & history_full & (history_next == marker)``). Either point has room for the two or
three spare gates and their wires, about 60 to 80 ps at SS.

Guard netlist
-------------

``guard_netlist.py`` writes the guard of one lane in the fabric's types, chosen so that one lane fits in two
clusters and no tie net changes polarity: where a NOR2 or an OR2 is needed beyond the two clusters' NOR2 cells, an
AOI21, AOI22 or AO22 takes it with its second inputs left on the cluster's high tie.

.. list-table::
   :header-rows: 1

   * - Cell
     - A lane
     - In all
   * - SDFHx1 (the count)
     - 4
     - 16
   * - NOR2x1
     - 4
     - 16
   * - NAND2x1
     - 3
     - 12
   * - INVx2
     - 3
     - 12
   * - XNOR2x1
     - 2
     - 8
   * - AO22x1
     - 2
     - 8
   * - AOI21x1
     - 2
     - 8
   * - AOI22x1
     - 2
     - 8

``make marker-guard-bench`` runs the netlist against the rule for 20,000 cycles of random pops and resets (BENCH
PASS), and ``make marker-guard-bench-bad`` fails on a mutant with one carry taken uninverted (first miss in cycle 1).
Sign-off's ``equiv`` on the patched database, before the route, proved it against the resynthesis (6 of 6 items),
and ``frozen`` passed 6 of 6 (ports, pins, pin order, outline, clock tree, base layers).

Patch
-----

The match logic of all four lanes sits together near the AHB bridge, at x = 30 to 40 um and y = 114 to 121 um, so
the four guards draw on the same clusters. ``guard_patch.tcl`` takes, cell by cell and lane by lane in turn, the free
spare of each type nearest the centroid of the pins that the cell connects, then repeats the choice with every other
cell placed until nothing moves (24, 19, 2, 1 and 0 cells moved in five passes). Only core_clk flops are offered to
the count. 88 spares are in use, from 11 clusters (710_389, 710_449, 1010_449, 410_449, 1010_389, 410_389, 110_389,
58_427, 110_449, 410_329, 110_329), the farthest 17.1 um from the centroid of its pins. The used flops keep their
clock, scan enable, scan input and scan output, and their scan-output nets feed the guard, so the 13 chains keep their
order and length.

The patch touched 120 nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - New, the guard's own
     - 72
   * - Scan-output nets of the used flops, which the guard taps
     - 16
   * - Tie nets of the used clusters
     - 20
   * - Reset nets of the lanes (``eb_read_rst`` and a buffered copy)
     - 4
   * - Pop-term nets, which lose the ``_1832_/A`` load
     - 4
   * - Enable nets of the history clock gates, which the count reads
     - 4

Bounds
------

The ``nets_rerouted`` ceiling of the sign-off configuration was set at 264 before the route: the 120 touched nets,
24 for hold repair (up to eight spare buffers or inverter pairs, three nets each) and 120 for nets that the repair
rounds release. ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are held at 0.

Route
-----

``eco/sticky_lanes/eco_route.sh``, release 1.1's scratch-session route, routed the 120 nets with 85,395 nets held
as special wires (1,454,319 shapes). Global route gave 1,959 um, and the detailed route ended clean in the first try,
with 193, 8, 1 and 0 violations in its passes. No pin stopped the router (DRT-1231) and no held net was released. The
stage, with its final report, took 14 min 23 s and 8.4 GB.

Repair of the route
-------------------

The router's checker over the ECO's area (4.6 to 60.0 um by 17.5 to 126.7 um) found violations between the ECO's
wires and held ones, which the repair rounds cleared:

.. list-table::
   :header-rows: 1

   * - Round
     - Corner spacing
     - Other
     - Nets routed again
   * - 1
     - 20
     - 3
     - 1
   * - 2
     - 3
     - 3
     - 2
   * - 3
     - 4
     - 0
     - 0
   * - 4
     - 0
     - 0
     - 0

18 nets were routed again over the rounds, 17 of them the ECO's own and one held net of release 2.1
(``u_deskew1/_0993_``). The checker's other findings in the area, 286 between held wires and 4 of one net against
itself, are release 2.1's and are judged by sign-off's routing and DRC checks. The repair with its final report took
25 min 15 s and 15.4 GB.

Hold
----

``hold_endpoints.tcl`` listed the endpoints under 5.5 ps at SS, TT and FF in both modes on the repaired layout. No
endpoint timed from a register was under the margin at any corner, so ``hold_fix.tcl`` took no spare buffer and the
repaired layout went on as it was. At FF in shift mode three endpoints read under the margin on paths from the scan
inputs, 3.09, 4.10 and 4.89 ps, the chain heads of release 2.1, whose budgets this session reads short (run record
Spare cells, section Hold and slew after routing). They are left to sign-off.

Corner checks
-------------

``make marker-check`` on the final layout, one session a corner and mode, with ``scan_en`` free in shift mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold func (ps)
     - Hold shift (ps)
     - Worst slew (ps)
     - Clock-pin slew (ps)
   * - SS
     - 9.49
     - 9.49
     - 258.7
     - 42.9
   * - TT
     - 8.94
     - 10.69
     - 250.0
     - 39.2
   * - FF
     - 6.39
     - 3.09
     - 262.1
     - 39.1

Every figure equals release 2.1's. The final report gives +50.88 ps of setup at SS (release 2.1 +51.20 ps). The
final stage took 11 min 2 s.

Sign-off
--------

``signoff run signoff/kearsarge_rx_marker_guard.toml -j 8`` on the working build's final layout (the hold stage and
final report of commit 2c75181) passed every check but ``record``, which had no row for the configuration yet:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  bench        20 of 20 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=82226 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12737
   wire_length_um=3.6582e+05 power_mw=81.024 period_ns=0.94118 setup_slack_ns=0.050878 hold_slack_ns=0.006391

The goals read 0 cells added, removed, resized and moved, 121 nets rerouted against the ceiling of 264, +6.391 ps
of hold against 5 ps and a die of 23,908 um2. ``frozen`` found 0 changes of ports, pins, pin order, outline, clock
tree and base layers. The resynthesis, which serves only as the reference of equivalence, has 82,226 cells against
the 80,654 of release 1.1's synthesis. ABC mapped the changed ``lane_deskew`` to 1,159 cells (1,152 before) and
also the unchanged ``lane_mlse`` to 8,528 cells a lane (8,151 before) and ``lane_traceback`` to 1,171 (1,162), so
the count moved with the run, as the module areas of releases 1.0 and 1.1 did. The layout's netlist is release 2.1's
with the guard, and its cell area is release 2.1's, 12,737 um2. Power is 81.02 mW against 81.02 mW (estimates, with
the SRAMs' typical views). The proving phase passed at gate level in ``gatesim`` on both netlists.

Own checks
----------

``make own-signoff-marker-guard`` on the same layout, 15 of 15 passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.2
     - Release 2.1
   * - core_clk insertion / skew at SS (10,631 sinks)
     - 308.6 / 60.9 ps
     - 307.9 / 60.2 ps
   * - Lane clocks insertion / skew at SS (213 sinks each)
     - 129.5 to 137.8 / 7.3 to 11.0 ps (lane_clk0 135.5 / 11.0 ps)
     - 129.5 to 137.8 / 7.3 to 9.3 ps (lane_clk0 133.4 / 8.9 ps)
   * - Gray buses, worst of eight, SS / FF
     - 145.9 / 23.5 ps, 78.0 / 12.4 ps
     - the same
   * - SLVT share
     - 17.76%
     - 17.76%
   * - Utilization at the floorplan with the fabric
     - 66.16%
     - 66.16%
   * - Scan shift, 13 chains
     - no error (lengths 213 x4, 146, 1,328 x7, 1,326)
     - the same
   * - Four-state RTL and netlist without the free spares
     - passed
     - passed (without every spare)
   * - Spare check
     - passed, 88 in use
     - passed, none in use
   * - Mask list
     - M1 to M7 and V1 to V6 differ, every base layer equal (65 s)
     -

The bad cases ran in the same target and each failed on its own miss: the spare check's 12, the four-state netlist
with a used spare removed (5,182 unknown control outputs in both runs), the mask list on release 2.1's GDS with one
SLVT shape added, the guard netlist's mutant, the release 2.2 bench on release 2.1's RTL (``core_reset`` fails in its
marker guard phase, the other eleven runs pass) and the unit bench on release 2.1's ``lane_deskew``.

The clock trees' cells and wires are release 2.1's, so the changes in ``core_clk`` and ``lane_clk0`` come from the
extraction: the guard's new wires near the north-west corner couple to the tree's wires there. The insertion of
``lane_clk0`` rose 2.1 ps and its skew 2.1 ps. The ``core_clk`` skew, 60.9 ps, is now 0.9 ps over the plan's goal of
60 ps (the limit is 80 ps).

A trial of the hold stage's repair path on the repaired layout, with a made-up list that put
``u_deskew0/matched$_SDFFE_PP0P_/D`` at +1.5 ps at FF and a stage of 2 ps, took ``spare_410_449_BUFx2_0`` and then
``spare_410_449_BUFx4_0`` (15.4 and 15.7 um away), moved the pin behind them and listed four nets to route. It was not
routed or kept.

Whole run from a clean checkout
-------------------------------

One uninterrupted ``make signoff-marker-guard`` in a fresh clone of fd4a49d with an empty build folder, on 12 of
the machine's cores (``taskset -c 0-11``, the flow's thread counts pinned as in the Makefile), from 16:59:52 to
19:53:15: 2 h 53 min 22 s wall clock, exit 0, 29.1 GB peak resident (release 2.1's detailed route; the ECO's route
peaked at 8.5 GB in the router). The clone's tree was clean after it: ``--record`` wrote the same 14 figures to
``runs/signoff.csv`` as the committed rows. An earlier run of the same target at ccf2f3a reached SIGNOFF PASS and was
cut short by a restart of the machine while its own checks ran, so it stands only as a record of its stages.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - patched copy, resynthesis of the ECO's reference; release 2.1: synthesis, floorplan, placement, tree
     - 17:25
     - ``4_cts.odb`` of ``compact_spare``
   * - release 2.1: global route, detailed route, final report
     - 18:35:29
     - 7 passes, 19,356, 1,563, 879, 6, 1, 1, 0 violations, as release 2.1's run at 43362a6
   * - release 2.1: Vt-swap pass, corner checks, GDS
     - 18:55:22
     - ``compact_spare_vt``
   * - ECO patch, scratch route of the touched nets, final report
     - 19:03:05
     - 88 spares, 120 nets, 193, 8, 1, 0; try 1 routed clean (route 2 min 57 s)
   * - repair rounds, final report
     - 19:15:04
     - 23, 6, 4, 0 between the ECO and held wires; clean after 3 rounds
   * - hold stage
     - 19:16:39
     - 0 register endpoints under 5.5 ps; the three FF shift paths from scan inputs (3.09, 4.10, 4.89 ps) left to
       sign-off; no spare buffer taken
   * - final report, corner checks, GDS
     - 19:22:06
     - ``marker_guard``
   * - ``signoff run signoff/kearsarge_rx_marker_guard.toml --record``
     - 19:35:54
     - SIGNOFF PASS kearsarge_rx-marker_guard: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   * - ``make own-signoff-marker-guard``
     - 19:53:15
     - 15 passed, 0 failed

The sign-off figures equal the working build's: setup +50.878 ps, hold +6.391 ps, 82,226 synthesized cells, die
23,908 um2, cell area 12,737 um2, wire 3.6582e+05 um, power 81.024 mW (estimate, with the SRAMs' typical views), 47,777
timed endpoints. ``goals`` passed 9 of 9, ``frozen`` 6 of 6 and ``bench`` 20 of 20. The own checks gave the figures
of the table Own checks above: ``core_clk`` 308.6 / 60.9 ps, ``lane_clk0`` to ``lane_clk3`` 135.5 / 11.0, 137.8 /
8.5, 133.2 / 9.3 and 129.5 / 7.3 ps; the spare check found 88 in use, the same free cells by type and clock, and
largest distances of 33.912, 26.703 and 16.632 um to a free flop, NAND2x1 and BUFx2; the mask list found M1 to M7 and
V1 to V6 different and every base layer, V7, M8, V8 and M9 equal (44 layers in 39 s). The ECO's stages ran about
twice as fast as in the working build on the earlier host: patch, route and report 7 min 38 s (14 min 23 s), repair
11 min 59 s (25 min 15 s), final report and GDS 5 min 27 s (11 min 2 s); the results did not change.

Hold repair through its route, a trial
--------------------------------------

No endpoint of release 2.2 needs a hold repair, so the hold stage's repair path had run only as far as its patch step
(above). To run it through its route, ``make marker-final MARKER_HOLD_MARGIN_PS=7.5`` ran in a copy of the clean
checkout's build (from the repaired layout on; 12 pinned cores). The copy is a trial: its layout is not release
2.2's and was not kept.

The first try stopped in ``hold_fix.tcl`` with ``hold endpoint u_mlse0/reference[9].metric_carry[4]$_DFF_P_/SI is
not in the database``: the timing report writes an instance's name without the database's escapes of brackets, and
the earlier trial's endpoint had no bracket. ``hold_fix.tcl`` now tries the name as written and then with its
brackets escaped, as release 1.1's route check does for nets. The second try, with the fixed script:

.. code-block:: text

   HOLD FF func: 7 endpoints under 7.5 ps, 0 more from input ports
   HOLD: u_mlse0/reference[9].metric_carry[4]$_DFF_P_/SI: 6.39 ps at FF func, stage 1 spare_1610_329_BUFx2_0 15.6 um away
   HOLD: u_mlse1/reference[0].shadow[0]$_DFF_P_/SI: 6.51 ps at FF func, stage 1 spare_2510_329_BUFx2_0 11.5 um away
   HOLD: u_mlse1/reference[12].shadow[4]$_DFF_P_/SI: 6.67 ps at FF func, stage 1 spare_2063_304_BUFx2_0 12.5 um away
   HOLD: u_tb0/u_bank0/u_ram/addr_in[7]: 6.84 ps at FF func, stage 1 spare_2510_389_BUFx2_0 14.0 um away
   HOLD: spare_1310_29_SDFHx1_1/SI: 7.16 ps at FF func, stage 1 spare_1310_29_BUFx2_0 3.2 um away
   HOLD: u_ffe0/set_tag$_SDFFE_PP0P_/SI: 7.29 ps at FF func, stage 1 spare_1310_329_BUFx2_0 10.8 um away
   HOLD: u_tb0/reversal_group[25].decisions[2]$_DFF_P_/SI: 7.33 ps at FF func, stage 1 spare_2510_449_BUFx2_0 5.3 um away
   HOLD: spare buffers taken: 7, nets touched: 21

The scratch session routed the 21 nets (global route 322 um, no overflow; detailed route 34, 4, 4, 4, 0, clean in
the first try), the router's checker found no violation between the new wires and held ones, so no repair round ran,
and the final report, the corner checks and the GDS followed: 12 min 28 s in all, the router at 7.0 GB. The corner
checks read hold at FF 7.62 ps (func; 6.39 before) and 3.09 ps (shift, the port paths left to sign-off), at TT 8.96
and 10.70 ps and at SS 9.49 ps, with signal slew 262.1 ps and clock-pin slew 43.0 ps at SS and 39.2 ps at TT.
``signoff run ... --only slack,corners,goals,frozen,equiv,routing,drc,lvs,electrical,structure,gatesim`` with its own
``--out`` passed all but ``goals``, which had no die area or throughput since ``size`` and ``bench`` were not in the
run: hold +7.624 ps in both modes at FF (+9.493 at SS, +10.698 at TT), setup +50.878 ps as before, 142 nets rerouted
(121 and the 21) against the ceiling of 264, 0 cells added, removed, resized or moved, ``frozen`` 6 of 6, ``equiv`` 6
of 6, ``gatesim`` 24 of 24.

The spare check then failed on the trial layout with two misses: ``spare_2810_269_SDFHx1_0/QN is unconnected or out
of its chain`` and ``spare_2810_269_SDFHx1_0 is in use but not on the in-use list (QN drives hold6290/A)``. The
chain from that free spare flop runs through a flow hold buffer to a spare BUFx2 that the hold stage had put in front
of the next scan input, and the chain rule ended a chain at any spare. It now follows a chain through a spare on the
in-use list and still ends it at an unlisted one; the new bad case ``tests/cases/spare_eco_bad_chain_buffer.tcl``
puts a free BUFx2 in front of a scan input after a free spare flop, leaves it off the list, and must fail on the
flop's chain (it does, on release 2.2 and on the small fixture). With the fixed rule the trial layout passed (95 in
use, BUFx2 7 of them), and on release 2.2 the check passed as before (88 in use) and its 13 bad cases failed on their
own misses (``make marker-spare-check marker-spare-check-bad`` in a copy of the clean build, 2 min). ``make
marker-final`` at the default margin in another copy, with the fixed ``hold_fix.tcl``, took no buffer and gave a
``6_final.odb``, ``6_1_fill.odb`` and ``6_final.v`` byte-identical to the clean run's, and a GDS that the mask list
finds equal on all 44 layers.

The small fixture of ``make marker-spare-check-fixture`` (in CI) now has the same case with the buffer listed: a
BUFx2 of another cluster in front of a scan input after a free spare flop, on the in-use list with its input A. The
check passes on it (5 spares in use) and all 13 bad cases fail on their own misses there, in 11 s; the chain rule
before the fix fails on it with the same two misses, for ``spare_108_117_SDFHx1_0``.

``make own-signoff-marker-guard MARKER_HOLD_MARGIN_PS=7.5`` on the trial layout then passed 13 of 15. The scan shift
simulation passed on all 13 chains with their lengths unchanged (213 x4, 146, 1,328 x7, 1,326), so the chains run
through the new buffers in order. ``marker-fourstate-netlist`` and its bad case failed with ``spare flop
spare_2810_269_SDFHx1_0/QN drives nothing in its chain``: the four-state step (``without_free_spares.tcl``) had the
same chain rule as the spare check. It now follows a chain through a listed spare buffer as well. With the fix, on
the trial layout the four-state netlist passed in both runs (1,498 free cells left out, 95 in use kept with 9 tie
nets) and the bad case failed as it must (5,182 unknown control outputs with ``spare_710_449_SDFHx1_0`` removed), and
on release 2.2 the same two targets gave what they gave before (1,505 left out, 88 kept with 9 tie nets; passed, and
5,182 unknown control outputs).
