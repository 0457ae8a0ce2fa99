Derivative compact
==================

Release 2.0 re-implements the release 1.1 function in a 476-row die of 182.952 x 130.680 um (23,908 um2), against
a goal of 24,000 um2 (Kearsarge-RX specification, section Derivative compact). The flow variant ``compact`` reads
the netlist of the 1.1 synthesis and runs every stage of the release's flow with ``flow/compact/config.mk``, at 12
pinned threads (``taskset -c 0-11``). The route was judged in three steps, each on a saved database. The figures of
sections Step 1 and Step 2 come from the flow of commit cb1ce08 in the working build.

Step 1: placement and global route
----------------------------------

The floorplan typed the die and put the pins in the released order (section Floorplan and pins of the
specification). ``make check-floorplan-compact`` passed on the floorplan and placed databases, and
``make check-floorplan-compact-bad`` showed each check failing on the other's outline:

.. code-block:: text

   Floorplan: cells 11659.8 um2 (as scan flops), macros 3511.2 um2, core 23235.4 um2, utilization 65.29%
   Pins: 231 placed in the released order, 4 moved from their own place to keep it
   Utilization 65.28% (cells 11656.8 um2, SRAMs 3511.2 um2), die 182.952 x 130.680 um, aspect 1.400
   check_floorplan: all targets met
   MISS: utilization 56.01%, target 65.3 +- 1                  (derivative's check, release floorplan)
   MISS: die 198.828 x 142.020 um, typed 182.952 x 130.680
   MISS: utilization 65.28%, target 56 +- 1                    (release's check, derivative floorplan)

Global placement at a target density of 0.70 took 319 s. Its routability pass met its congestion target (weighted
congestion 0.920, against 0.910 in release 1.0) and it ended with an overflow of 0.194, as in release 1.0. The
picture (``runs/compact_placement.png``, ``make compact-picture``) shows the cells spread evenly over the core: the
FFEs in the west half, the LMS engine in the middle, the MLSEs north and south of it and in the corridor between
the bank rows, and the AHB bridge under the north pins, west of the coefficient SRAM.

.. image:: compact_placement.png

Placed timing at SS (``make compact-timing-report``, ideal clocks, placement parasitics, scan flops, clock gates, 5%
derate and the SDC's uncertainties in) has a worst setup slack of +95.3 ps, against +88.2 ps in the release's CI
trial, and no failing endpoint. The goal was a slack no worse than -47 ps (5% of the period).

The clock tree, the port buffers and the hold repair after the tree ran as in the release. After global route the
hold pass in both modes repaired to 14 ps:

.. list-table:: Hold repair after global route (FF)
   :header-rows: 1

   * - Pass
     - Endpoints under the margin
     - Buffers
   * - stock repair, functional (5 ps)
     - 199
     - 266
   * - shift mode (14 ps)
     - 2,636 (worst +4.4 ps)
     - 2,061
   * - functional recheck (14 ps)
     - 4 (worst +10.8 ps)
     - 4

Worst setup slack with propagated clocks and global-route parasitics came to +10.2 ps (release 1.0: +14.3 ps), and
the design area to 15,977 um2, 69% of the core (release 1.0: 16,185 um2, 59%).

Global route had no overflow on any layer. Against release 1.0's global route, demand fell on M2 to M4 and rose on
M5 to M7:

.. list-table:: Global route, demand in tracks and share of adjusted capacity
   :header-rows: 1

   * - Layer
     - Release 1.0
     - ``compact``
   * - M2
     - 167,567 (55.96%)
     - 146,879 (61.47%)
   * - M3
     - 205,815 (41.97%)
     - 176,697 (51.29%)
   * - M4
     - 182,894 (35.92%)
     - 151,082 (42.37%)
   * - M5
     - 57,355 (8.52%)
     - 83,407 (13.23%)
   * - M6
     - 34,214 (6.56%)
     - 58,713 (11.70%)
   * - M7
     - 564 (0.11%)
     - 1,265 (0.25%)
   * - Wire length
     - 515,819 um
     - 494,825 um

M7 stays nearly empty. It runs north-south like M3 and M5, and the vertical demand fits on those two.

The congestion map (``scripts/congestion_map.py`` on the route guides and the global-route log, demand over an even
share of each layer's adjusted capacity in each 0.57 um gcell) shows no hot region. 99.5% of the gcells are under
60% over M2 to M7, 17 lie between 70% and 80% and one at 86.6%. The busiest 20 um windows are in the FFE and LMS
region west of the middle (47.3% over all layers, M2 82.3%), and M2 alone reaches 98.8% in the window at the east
edge between the bank rows, where the decision pins and the traceback logic meet.

.. image:: compact_congestion_grt.png

Step 2: the first detailed-route pass
-------------------------------------

``make compact-route-pass1`` routes a copy of the global-route database in the variant ``compact_pass1`` with
``DETAILED_ROUTE_END_ITERATION=1``. With that setting the router runs passes 0 and 1 and then stops. The two passes
took 12.5 and 18.3 minutes at 12 threads and peaked at 28.2 GB:

.. list-table:: Detailed-route violations (release 1.0: flow of commit 1fbc1f5, 8 threads)
   :header-rows: 1

   * - After pass
     - Release 1.0
     - ``compact``, first placement
   * - 0
     - 18,160
     - 18,791
   * - 1
     - 1,401
     - 1,634

After pass 0 the violations had the same make-up as release 1.0's, by type and layer (M2 end-of-line keep-out 5,376
against 5,676, M2 recheck 4,842 against 4,570, M3 recheck 3,022 against 2,812), and M5 had more (323 against 121)
since it carries more wire. ``scripts/drc_by_unit.py`` on the report after pass 1 gives, per 1,000 placed cells,
8.6 to 15.1 for the FFEs and MLSEs, 24.8 for the LMS engine, 14 to 23 for the traceback units, and 119.6 for
top-level nets. The top-level group is the scan-enable tree: 488 violations (30%) lie on the leaf nets of the
``scan_en`` buffers, which carry up to 20 SE pins each, and 463 of them sit on an SE pin of a load.

We then counted the violations by the cell under each one's centre, per 1,000 cells of that type (the last section of
``scripts/drc_by_unit.py`` with the global-route DEF). Simple gates come to 2 to 6 (XNOR2x2 2.1, MAJx2 4.3, NAND2x1
6.2), and 86 violations lie over no cell. A few types stand far out:

.. list-table:: Violations after pass 1 by cell type, first placement
   :header-rows: 1

   * - Cell type
     - Cells
     - Violations
     - Per 1,000 cells
     - Place in the cell
   * - SDFHx1
     - 11,350
     - 550
     - 48.5
     - both ends (CLK at the west end, QN at the east end)
   * - AO221x1
     - 701
     - 282
     - 402
     - middle, on M2
   * - OA211x2
     - 3,305
     - 197
     - 60
     - middle, on M2
   * - AO32x1
     - 575
     - 56
     - 97
     - middle, on M2
   * - AO222x2
     - 156
     - 18
     - 115
     -
   * - OA222x2
     - 88
     - 16
     - 182
     -
   * - OA33x2
     - 78
     - 11
     - 141
     -
   * - AO221x2
     - 26
     - 12
     - 462
     -

The cause is pin access at these cell types. The complex AND-OR and OR-AND gates bring five or six pins under a few
M2 tracks, and abutting scan flops bring one flop's QN against the next one's CLK. Density, a layer or a channel
is not the cause: the global route had no overflow, and no unit or region stands out once these types are set
aside. The fix is padding by cell type (``flow/compact/padding.tcl``), which the legaliser applies wherever it runs:
one site on each side of the seven gate types at 40 or more violations per 1,000 cells, and one site on the east
side of every scan flop, which leaves a site between any two neighbours. The padding costs 4,929 x 2 + 11,350 sites,
about 310 um2 or 1.3% of the core. Global placement was kept, and the flow ran again from the placement repair.

Step 3: the full detailed route, with padding
---------------------------------------------

With the padding the legaliser kept every padded cell clear of its neighbours (no padding violation in any
``check_placement``). The clock tree, hold repair and global route ran again from the placement repair, with global
placement kept. Global route again had no overflow (M2 61.74%, M5 13.37%, M6 12.00%, M7 0.33%), the hold pass after it
added 2,212 buffers in shift mode and 3 in the functional mode, and the worst setup slack with global-route
parasitics came to +6.5 ps. ``make compact-route`` then ran the full route with its passes capped at 16
(``-droute_end_iter 15``), writing the violations after every pass.

.. list-table:: Violations after each pass, by cell type after pass 1 (per 1,000 cells)
   :header-rows: 1

   * - Figure
     - First placement (step 2)
     - With padding
   * - after pass 0
     - 18,791
     - 19,192
   * - after pass 1
     - 1,634
     - 1,433
   * - SDFHx1
     - 550 (48.5)
     - 410 (36.1)
   * - AO221x1
     - 282 (402)
     - 238 (340)
   * - OA211x2
     - 197 (60)
     - 181 (55)
   * - AO32x1
     - 56 (97)
     - 68 (118)
   * - OA33x2
     - 11 (141)
     - 48 (615)
   * - top-level nets, mostly the scan-enable leaves (per 1,000 top-level cells)
     - 694 (120)
     - 536 (92)

The padding took 12% off the violations after pass 1, and about a quarter off the scan flops, but it did not reach
the complex gates' own violations, which lie in the middle of the cell, on the M2 tracks over its pins, where a free
site beside the cell changes nothing. Pass 1 ended at the level that converged in release 1.0 (1,401), so the route
went on.

The route converged in five passes and stopped with no violation, 42.1 minutes of routing (44.2 minutes for the
step) at 12 threads, with a peak of 28.8 GB by the router's count and 29.5 GB resident by the process's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19192.    pass 0, 11.8 min
   [INFO DRT-0199]   Number of violations = 1433.     pass 1, 17.3 min
   [INFO DRT-0199]   Number of violations = 709.      pass 2,  8.8 min
   [INFO DRT-0199]   Number of violations = 1.        pass 3,  4.1 min
   [INFO DRT-0199]   Number of violations = 0.        pass 4
   Elapsed time: 44:13.06[h:]min:sec. ... Peak memory: 29501428KB.

Release 1.0's route took six passes and 63.5 minutes at 8 threads to reach zero (18,160, 1,401, 703, 25, 6, 6, 0).

Hold and slew after routing
---------------------------

The flow's final report (``make compact-final``) gave a worst setup slack of +7.09 ps and one hold miss at FF, a scan
step in ``u_tb3`` (``symbol_count[4]`` to the SI pin of ``packed_pointers[13]``) at -1.20 ps in the report's session
and -3.28 ps in the Vt pass's. ``make compact-vt`` runs release 1.1's Vt-swap pass on the routed database
(``flow/compact/vt_pass.tcl``: the setup swaps, none needed, then the hold swaps of ``flow/eco_vt.tcl``), which moves
no wire:

.. code-block:: text

   ECO Vt: before, worst hold -3.28 ps, worst setup 7.09 ps, 1 endpoints below 2.0 ps
   ECO Vt: u_tb3/u_gate_packing/u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL kept, worst hold -3.28 -> -0.70 ps
   ECO Vt: clksplit_80 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L kept, worst hold -0.70 -> 0.28 ps
   ECO Vt: clkbuf_1_1_0_core_clk_regs BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L kept, worst hold 0.28 -> 2.49 ps,
           worst setup 14.18 ps

No hold buffer was needed after routing, so the incremental route of release 1.1 had nothing to route. The checks at
each corner and mode, one session each (``make compact-check``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold, func / shift (ps)
     - Worst slew (ps, limit 320)
     - Clock-pin slew (ps)
   * - SS
     - 18.34 / 20.16
     - 243.8
     - 40.4
   * - TT
     - 13.26 / 9.54
     - 242.3
     - 36.3
   * - FF
     - 2.49 / 0.57
     - 254.1
     - 35.9

Sign-off
--------

``signoff run signoff/kearsarge_rx_compact.toml -j 8 --record`` (``make signoff-compact`` in the working build, on the
tree of commit 13ccde1) took 15 minutes:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 138 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  ir           2 of 2 items passed, 697 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12504
            wire_length_um=3.5819e+05 power_mw=80.459 period_ns=0.94118 setup_slack_ns=0.014181 hold_slack_ns=0.002491
            timed_endpoints=47389 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``compact``
   * - Die (um2)
     - 28,238
     - 23,908
   * - Setup slack, SS (ps)
     - +7.05
     - +14.18
   * - Hold slack, FF (ps)
     - +3.66
     - +2.49
   * - Wire length (um)
     - 371,850 (1.0)
     - 358,189
   * - Power at SS (mW, estimate)
     - 81.05 (1.0)
     - 80.46
   * - Static IR drop VDD / VSS (estimates)
     - 0.83% / 1.12% (1.0)
     - 0.83% / 1.06%
   * - core_clk skew, sign-off (ps)
     - 44.1 (own check)
     - 44.2
   * - Clock-pin slew at TT (ps)
     - 36.6
     - 36.3

The ``frozen`` check compared the ports and the pin order with the release 1.0 floorplan, whose pins release 1.1
kept, and found no change. ``make own-signoff-compact`` on the same layout passed the Gray buses (worst 143.3 ps delay
and 22.3 ps spread at SS, 76.4 and 12.5 ps at FF), the clock trees (core_clk 311.7 ps insertion and 56.6 ps skew at
SS, lanes 130.3 to 139.8 ps and 6.4 to 9.6 ps), the SLVT share (18.14%), the scan shift of all 13 chains with the
derivative's chain list, the four-state runs on the RTL and the netlist, and the floorplan check. The core_clk
insertion is within the 350 ps limit but 11.7 ps over the plan's 300 ps goal (release 1.0: 296.9 ps). It comes from
the tree as built, not from the Vt pass: on the routed database before the pass, ``make clock-report`` gives the same
311.7 ps, with 64.8 ps of skew.

``make views-compact`` built the hand-off views from the same layout in 3 minutes. The abstract is 182.952 x 130.680
um with 231 signal pins, supply pins on M8 and M9 only and no obstruction above M7, and ``scripts/lef_pin_order.py``
found every pin on its release 1.0 edge and layer, in the released order (0 misses). Each supply has 30 strap shapes
on M8 and M9, against 33 in release 1.1.

Whole run from a clean checkout
-------------------------------

``make signoff-compact SIGNOFF_CORES=8`` ran in a fresh clone of commit 98d7a61 with an empty build folder, pinned
to cores 0 to 11 (``taskset -c 0-11``), from 21:41:26 to 23:51:35, **2 h 10 min**, and exited 0. It built the release
1.0 synthesis and floorplan (for the pin order), release 1.1's synthesis, every stage of the derivative, its sign-off
and its own checks. The release run of section Release and two CI trials ran beside it on cores 12 to 14 for part of
the time.

.. list-table:: Stages of the clean-checkout run (ORFS's own figures)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - global placement
     - 377
     - 1,624
   * - placement repair and legalisation
     - 234
     - 1,196
   * - clock tree
     - 375
     - 1,878
   * - global route with the hold pass
     - 661
     - 2,871
   * - detailed route (16 passes at most, 5 used)
     - 2,877
     - 27,551
   * - final report of ``compact``, and of ``compact_vt`` after the Vt pass
     - 262 and 316
     - 2,858 and 2,851

``/usr/bin/time`` gave 28.2 GB as the largest resident set of the whole run, in the detailed route. The route took
the same five passes with the same counts (19,192, 1,433, 709, 1, 0), in 45.6 minutes beside the 3-core runs against
42.1 minutes alone. The sign-off ended **SIGNOFF PASS kearsarge_rx-compact: 29 passed** with the same figures as the
working build's, and the clone's ``runs/signoff.csv`` came out unchanged; ``make own-signoff-compact`` passed 7 of 7.

Every database of the derivative equals the working build's byte for byte (``cmp``): the synthesis netlist, the
floorplan, placement, clock-tree, routed and final databases of ``compact`` and the final database and netlist of
``compact_vt``. The GDS are equal with their header dates set aside, and the SPEF files differ only in their
``*DATE`` line. The one exception is the global-route database, ``5_1_grt.odb``, which is 32 bytes longer in the
clone from the middle of the file on; the routed database made from it is equal, so the difference lies in data that
detailed routing does not read. We did not trace it further.
