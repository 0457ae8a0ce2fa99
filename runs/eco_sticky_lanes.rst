ECO sticky_lanes
================

Release 1.1 adds the lanes of a loss of lock to ``STICKY`` as a functional ECO on the signed-off layout of release
1.0 (eco_vt variant). ``make eco-sticky-lanes`` runs the stage from ``eco/sticky_lanes/``: the patched RTL is
synthesized with the release's settings, the changed registers' cones are patched into the routed database, only
the nets whose pins changed or that a new cell covers are routed again with every other wire held, the route is
repaired where the router's checker finds corner-spacing and end-of-line violations against held wires, the
release's Vt-swap pass runs again after a few setup swaps, and hold, signal slew and clock-pin slew are checked at
SS, TT and FF in both modes before the GDS is written. **The ECO is signed off**: ``signoff run
signoff/kearsarge_rx_sticky_lanes.toml --record`` on the layout of the stage of commit 376a3b0 ended SIGNOFF PASS, 29
passed (section Sign-off). The figures of sections Patch to Route come from the stage as of commit 30e9d52, whose
patch and route the repair stage of commit 376a3b0 starts from unchanged; those of sections Repair of the route,
Timing and Sign-off from the stage of commit 376a3b0 in the working build.

Patch
-----

``cone_compare.py`` evaluates every endpoint of the release's synthesis and of the patched one on the same 4,096
random vectors at the same registers, macros and ports, and compares values and the set of signals read. Only the
20 new registers and the 8 bits of ``u_ahb.response_data`` that read ``STICKY`` bits 11:4 differ. Random values alone
missed ``response_data``, whose change sits behind the 10-bit decode of ``STICKY_WORD``, and the support caught it.
The first structural comparison, by gate types, named 496 endpoints, because the three changed modules were mapped
afresh by ABC.

``cone_patch.py`` walks each changed cone back from its endpoint and stops at a net that the released synthesis
already has with the same values and support, so the patch holds only the new logic: 109 gates and 20 scan flops,
against 1,371 gates for the whole cones. The sign-off check ``equiv`` proves the result against the patched
synthesis.

.. code-block:: text

   ECO: flops added: 20
   ECO: gates added: 109
   ECO: gates removed: 22
   ECO: isolation buffers: 70
   ECO: fillers removed around new cells: 2807
   ECO: nets touched: 328
   ECO: cells added: 199 (20 flops)

The 22 removed gates are the old read-back cones of ``response_data[11:4]``. The 70 isolation buffers sit beside the
drivers of nets of the release that the new gates read and that keep their old loads. Without them the new loads
on ``u_ahb.access_address[0]`` and its fanout inverter slowed the read path by 52 ps at SS, and four bits of
``response_data`` missed setup by up to 22.9 ps. New cells are placed at the mean of the cells they connect to and
legalized with two free sites on each side, with every release cell locked; fillers are taken out only within 5 um
and a row of a new cell (2,807 of 103,048), and 2,918 new fillers close the gaps. The largest move in legalization
was 10.9 um.

Clock leaves and scan
---------------------

Each new flop hangs on a free ``core_clk`` leaf whose centre lies within 30 um, chosen by load (a register counting as
3 um), only below 40 registers and 28 ps of estimated slew at SS with placement wires. The leaves after the ECO:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers
     - Estimated slew at SS (ps)
   * - ``clksplit_net_0``
     - 23
     - 17.9
   * - ``clksplit_net_5``
     - 22
     - 17.3
   * - ``clksplit_net_8``
     - 22
     - 17.9
   * - ``clksplit_net_12``
     - 21
     - 26.9
   * - ``clksplit_net_13``
     - 22
     - 19.0
   * - ``clknet_leaf_5_core_clk_regs``
     - 23
     - 27.9
   * - ``clknet_leaf_6_core_clk_regs``
     - 21
     - 20.1
   * - ``clknet_leaf_7_core_clk_regs``
     - 22
     - 21.5
   * - ``clknet_leaf_8_core_clk_regs``
     - 23
     - 22.0
   * - ``clknet_leaf_15_core_clk_regs``
     - 21
     - 17.9

Each new flop goes between two flops of its leaf that follow each other in a ``core_clk`` chain with no cell
between them, so neither new shift step crosses a branch of the tree. Chains 8, 9 and 10 grow to 1,311, 1,317 and
1,307 flops, and the stage writes its own chain list.

Route
-----

The router never touches a held wire. A scratch session reads the patched layout from DEF, turns every net that the
ECO did not touch into a special net with its routed shapes, and routes the rest from a global route of their own.
The touched nets are the 328 whose pins changed; 200 more are routed because they had an M1 or M2 shape over a new
cell (the scan flop has M2 pins and obstructions there). The first try routed clean:

.. code-block:: text

   ECO route: 200 nets with wires over new cells routed again
   ECO route: 328 nets touched, 200 released, 84489 held with 1417452 shapes
   ECO route: try 1 routed clean

The DEF has no hierarchy, so the routed wires go back into the hierarchical patched database as DEF path
operations through ``dbWireEncoder``. Earlier tries met three causes, each fixed at its source:

- Held nets over new flops shorted to the flops' M2 pins, and the router could not clear them in 12 passes. Nets
  with an M1 or M2 shape over a new cell are now routed with the ECO.
- A layout rebuilt from the scratch DEF lost its 411 module instances, and the SPEF it gave no longer matched the
  nets' names (hold read -18.4 ps at FF). The wires now go back into the hierarchical database.
- Fillers placed after a status was set on a destroyed gate took over two live cells, and the database no longer
  read back. Destroyed cells now leave the locked list, and fillers are placed in the patch session.

Routing only the touched nets of the release 1.0 database in place stopped in the router's first pass at 24 GB and
20% after 5 minutes, against the clean build's detailed route, and was not used.

Timing
------

The repaired route left ``u_ahb.response_data[4]`` at -5.34 ps of setup, through ``u_coef/_3493_`` and
``place3562`` (-5.30 ps before the repair). ``setup_swap.tcl`` swapped those two cells from LVT to SLVT in place
(same footprint, no wire moved), and the release's Vt-swap pass then found no hold endpoint below its 2 ps margin:

.. code-block:: text

   Setup swaps: u_coef/_3493_ AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL, worst setup -5.34 -> -1.57 ps
   Setup swaps: place3562 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, worst setup -1.57 -> 7.05 ps
   ECO Vt: after, 0 cells swapped, worst hold 3.66 ps, worst setup 7.05 ps, 0 endpoints below 2.0 ps

Both swapped cells are named in the sign-off configuration's comment: a Vt swap changes no item that ``[frozen]``
keeps, and its ``except`` fails a name that matches no change (section Sign-off). The stage's corner checks (``make sticky-check``, one
session per corner and mode, extracted wires) against the release's layout (``make sticky-check-before``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Hold before / after (ps)
     - Worst signal slew before / after (ps)
     - Register clock-pin slew before / after (ps)
   * - SS, func
     - 24.66 / 24.85
     - 279.9 / 293.6
     - 39.5 / 39.5
   * - SS, shift
     - 24.66 / 24.69
     - 279.9 / 293.6
     - 39.5 / 39.5
   * - TT, func
     - 12.83 / 12.74
     - 280.8 / 286.2
     - 36.6 / 36.6
   * - TT, shift
     - 12.99 / 12.74
     - 280.8 / 286.2
     - 36.6 / 36.6
   * - FF, func
     - 3.65 / 3.66
     - 295.2 / 295.4
     - 35.8 / 35.8
   * - FF, shift
     - 3.65 / 3.66
     - 295.2 / 295.4
     - 35.8 / 35.8

The slew limit is the Liberty's 320 ps, and no pin has a slew or capacitance violation before or after. Shift mode is
checked with ``scan_en`` free, as in the flow's hold repair, so the registers behind clock gates are timed.

Bounds
------

The sign-off configuration bounds what the ECO may change, from the synthesized cone and the route:

- ``cells_added`` at most 199: the 109 gates and 20 flops of the changed cones and the 70 isolation buffers, one for
  each net of the release that the cones read and that keeps loads of the release. Fillers are not counted.
- ``nets_rerouted`` at most 550: the 528 nets that the ECO routes (328 touched, 200 under new cells) and the 22 output
  nets of the removed gates. The repair came later and routes two held nets again (``u_deskew_ctrl/_032_`` and
  ``u_ahb/_1117_``); sign-off counts 546 nets rerouted on the repaired layout, against 545 before the repair, and the
  bound was left as derived.

Sign-off
--------

``signoff run signoff/kearsarge_rx_sticky_lanes.toml -j 7 --record --out build/signoff/sticky_record2`` on the
repaired layout (the stage of commit 376a3b0 in the working build, the configuration of commit 63cc04a, an empty
pending list), from 11:37 to 11:57, ended **SIGNOFF PASS**:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 369 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  frozen       7 of 7 items passed, 248 s
   PASS  bench        20 of 20 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 840 s
   PASS  routing      5 of 5 items passed, 857 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12626
            wire_length_um=3.7461e+05 power_mw=81.09 period_ns=0.94118 setup_slack_ns=0.007048 hold_slack_ns=0.00366
            timed_endpoints=47389 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-sticky_lanes: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its report also gives ``cells_added`` 199, ``cells_removed`` 22, ``cells_resized`` 2, ``cells_moved`` 0,
``nets_rerouted`` 546 and ``router_violations`` 0. Every other check passed too: lock, placement, size, grid,
structure, design, parasitics, electrical, corners, crossings, lvs, macros, coverage, power (81.09 mW, an estimate
with the SRAM views), constrained, clocks, exceptions, sdc, ir and rtl. The drc deck ran on 60 of the die's 300
windows, as it samples them. The mutants check notes 90.0% (main draw) and 80.0% (control draw) killed by the
design's own bench alone, and four survivors: ``stage0_symbol[24]`` stuck at 0 into ``u_coef.switch_symbols`` (main),
``u_deskew3.advance`` and ``u_deskew1.advance`` stuck at 1 into ``u_ffe3.tree_valid`` and ``u_mlse1.best_valid``, and
``u_tb3.job_active`` stuck at 1 into ``u_tb3.reading`` (control); the verification plan gives release 1.0's
survivors of these kinds.

First sign-off, before the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kearsarge_rx_sticky_lanes.toml -j 7 --record`` on the ECO layout before the repair
(configuration of commit c13954d, the layout of the stage of commit 30e9d52) took 21 minutes and ended **SIGNOFF
FAIL**, 26 passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  frozen       6 of 7 items passed
           fail listed: 2 frozen.except names that match no change: u_coef/_3493_, place3562
   FAIL  routing      4 of 12 items passed
           fail rules/Corner_Spacing/M2: 44 ...  rules/Corner_Spacing/M3: 65 ...
   FAIL  drc          3 of 6 items passed
           fail rule/M2.S.6: 10 ...  rule/M3.S.6: 28 ...  rule/M4.S.2: 2 ...
   figures: ... cells_added 199, cells_removed 22, cells_resized 2, cells_moved 0, nets_rerouted 545 ...
            power_mw=81.09 setup_slack_ns=0.007523 hold_slack_ns=0.00366
   SIGNOFF FAIL kearsarge_rx-sticky_lanes (not signed off): 26 passed; failed: frozen, routing, drc

Equivalence of the patched layout to the patched synthesis, setup and hold in both modes at every corner (+7.5 and
+3.66 ps), clock slew, electrical rules, crossings, the benches on both netlists, coverage (99.7% lines, 98.0%
branches), mutants (96.7% and 85.0%), power (81.09 mW, an estimate with the SRAM views), IR drop, LVS and the goals
(199 cells added against 199, 545 nets rerouted against 550) passed.

- ``frozen`` failed only on its list: a Vt swap keeps footprint, place and pins, so the two swapped cells change
  none of the kept items, and the check fails an ``except`` name that matches no change. They are now named in the
  configuration's comment instead.
- ``routing`` and ``drc`` failed on the ECO's route: 130 corner-spacing and end-of-line violations on M2 to M4
  (``router_violations`` 130) and 40 deck markers of the same rules, all between a net routed by the ECO and a held
  wire, around the new cells in ``u_ahb``, ``u_coef`` and ``u_deskew_ctrl``. The scratch session held the untouched
  nets as special wires, and the router does not check these rules against special wires, so its own report was
  clean. The repair stage (section Repair of the route) closed them.

The frozen check on the final layout, with the two swapped cells out of the ``except`` list, passed in the clone's
run (section Whole run).

Repair of the route
-------------------

The stage's route leaves 130 violations that sign-off counts (section Sign-off). The cause: the router judges
corner spacing and end-of-line keep-out between two wires that it routes in the same run, but not between a wire
that it routes and one held as a special wire, and its checks on wires that it keeps without routing them (trial 2
below) do not match its checker's either. Of the 130, 127 lie between a net routed by the ECO and a held net, 3
between a new scan flop and a held net, and none between two nets routed by the ECO.

The router's checker (``drt::check_drc``) does judge them. A session reads the routed patch as DEF with every net
routed and runs it over the ECO's area (x 9.5 to 151.1 um, y 30.9 to 135.9 um) in strips 20 um wide, since the whole
area at once was killed by the kernel when it outgrew the 20 GB left beside another run. On the stage's route it
reports 642 violations: 141 between the ECO (a net that it routed, or a new cell) and another source, where
sign-off, which runs the same checker on three tilings, counts 130; 15 of one ECO net alone; and 486 between nets of
release 1.0 only. Sign-off reports none of the last two kinds, and the release's layout passes its routing check.

Every corner violation lies between shapes on adjacent tracks at the ordinary spacing (18 nm on M2 and M3, 24 nm on
M4) whose line ends miss each other along the track by less than the rule's distance, so that two convex corners
face each other. Drawn 1 nm past the other shape's end, the ECO's shape runs beside it at the ordinary spacing, which
the rules allow, and the corners no longer face.

The stage
~~~~~~~~~

``make eco-sticky-lanes`` now repairs the route in the variant ``sticky_lanes_repair``, between the route and the
Vt pass (``eco/sticky_lanes/eco_repair.sh``). Each round runs the checker (``eco_rule_check.tcl``), patches every
corner violation between the ECO and another source with such a rectangle on the ECO's wire
(``eco_corner_fix.tcl``), and routes again, in a scratch session with every other net held, the ECO's nets of the
other violations, the held net where the ECO's source is a new cell, and both nets of a violation that the previous
round left at the same sources (``eco_reroute.tcl``, ``eco_repair_finish.tcl``). In the working build at commit
376a3b0, on 8 threads, from 10:58 to 11:19:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations between the ECO and another source
     - Corner violations patched
     - Nets routed again
   * - 1
     - 141 (121 corner spacing, 20 end-of-line and others)
     - 121, by 111 rectangles on 74 nets
     - 6: ``access_address[0]``, ``net4173``, ``u_ahb/net2725``, ``u_coef/_1095_``, ``u_ahb/_1100_`` and the held
       ``u_deskew_ctrl/_032_`` at the new flop ``sticky_set[6]``
   * - 2
     - 19 (16 corner, 3 end-of-line keep-out)
     - 16, by 11 rectangles on 6 nets
     - 1 (``u_ahb/_1100_``)
   * - 3
     - 5 (2 corner, 3 end-of-line keep-out left by round 2 at the same nets)
     - 2
     - 2 (``u_ahb/_1100_`` and the held ``u_ahb/_1117_``)
   * - 4
     - 1 (corner)
     - 1
     - 0
   * - 5
     - 0
     - 
     - 

The held nets stay as they are but for the two routed again, ``u_deskew_ctrl/_032_`` and ``u_ahb/_1117_``. The 13
to 17 violations of one ECO net alone stayed through the rounds and are left; sign-off reported none of them on the
stage's route.

The last round's 13 markers of one ECO net lie at three places. Eight are an 8 x 18 nm metal spacing and end-of-line
pair on M2 at a pin of ``clksplit_net_13`` (91.287, 103.761) and of ``u_mlse0/_06983_`` (80.307, 103.761), the same
group that the checker gives at 57 other places on nets that the ECO never touched in the same area (486 markers
without the ECO in all). Five are a 24 x 10 nm metal spacing and end-of-line group on M5 of ``u_ahb/_1105_`` at
(115.740, 111.536), between the M5 pads of its stacked vias. We read the DRC windows of the release 1.1 run
(``build/signoff/release_1_1/drc``, commit 0e3889a). The deck ran on clips holding all three places (windows 0 and 1,
14, 31), and its only marker there is ``V5.M6.AUX.2`` at the M5-to-M6 via of ``u_ahb/_1105_``, a rule that sign-off
does not judge since stock blocks break it too. The router's own check in sign-off (routing, rules) reports 0.

Trials
~~~~~~

Four repairs came before the patches, on copies of the routed patch (variant ``sticky_lanes_rdev``, 8 threads); the
scripts are in ``eco/sticky_lanes/trials/``, each headed by how it was run and what it gave, and none of them is in
the flow. Trial 5 is the first form of the patches.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Result
   * - 2, ``repair_kept.tcl``
     - scratch session from DEF; the ECO's nets and the 30,622 nets with a shape in a 2 um bin under or next to one
       of the ECO's shapes or new cells kept as routed nets, with guides drawn from their wires, the other 54,395 held as special wires; the router to repair what it finds
     - its first pass, which routes nothing, reported 644 violations of other kinds (metal spacing on M1 and M2, 417;
       end-of-line keep-out, 168) and 2 corner-spacing ones, in 10.8 minutes at 25 GB; stopped in the second pass.
       An earlier form, with guides from a new global route and the kept wires taken off for it and put back by
       ``write_wires`` and ``read_wires``, reported 36,846 (32,396 minimum-area on M2). Its cause was not found;
       ``write_wires`` was later seen to write the patch rectangles of wires that ``read_wires`` had encoded as empty
       ones, and whether it did so here was not checked
   * - 3, ``repair_release.sh``, ``drc_check_both.tcl``, ``repair_release.tcl``
     - the checker's 156 violations name 187 nets (both nets of each, clock nets that the ECO did not route aside);
       their wires are taken off and a scratch session routes them again with every other net held, then the checker
       runs again
     - the router's report clean after 6 passes (859 violations in its first); the checker then found 119 violations
       involving the ECO (147 nets), 5 of them at the same pair of nets as before: the new wires broke the same rules
       against other held wires. A second pass was stopped: at 156 to 119 a pass, four passes were not expected to
       close them
   * - 3b, ``repair_growth.tcl``
     - as 3, with each held metal shape drawn 20 nm (M2, M3) or 40 nm (M4 to M7) longer along its layer for the
       router, so that a line end meets the ordinary spacing rule
     - the router ended with 30 violations against the longer shapes; the checker found 185 involving the ECO. Of
       two corner violations read in detail, one lies between via enclosures 11 nm apart across the track and 8 nm
       along it, which longer held shapes turn into an ordinary spacing violation; the other between shapes 18 nm
       apart across (the ordinary spacing) and 2 nm along, which they do not
   * - 4, ``repair_full.tcl``
     - the stock incremental ECO route in the whole patched database: the 79 ECO nets of the violations (and the held
       net of each violation with a new cell) lose their wires between ``global_route -start_incremental`` and
       ``-end_incremental``, the ECO's other nets get guides from their wires, then ``detailed_route``
     - the router's first pass reported 890 violations by 30% of the die at 27 GB and stopped after 40%, about 10 minutes into
       the pass, with DRT-1231 (no access point) on the scan-enable pin of an untouched flop in ``u_mlse3``
   * - 5, ``corner_fix.tcl``
     - for each corner violation of the check, a patch rectangle on the ECO's wire from its line end to 1 nm past the
       other shape's end, so that the two run side by side at the ordinary spacing
     - 121 corner violations patched with 111 rectangles on 74 nets; the checker then found 35 violations involving
       the ECO, none of them corner spacing, and no new one

Whole run
---------

A fresh clone of the repository, with an empty build folder and 8 pinned cores, built release 1.0 with ``make
eco-vt`` at commit 8ce28b2 from 02:08 to 05:23 (3 h 15 min), and its base, eco and eco_vt databases came out byte for
byte equal to those of the working build (``cmp``). ``make signoff`` then ran in the clone while the ECO stage was
still being fixed: four starts were stopped when a stage input changed, and the last start, at commit 30e9d52
(06:28), found the ECO's synthesis, cones, patch and route already built and ran the Vt stage, the corner checks,
the GDS, both sign-offs and both sets of own checks. The clone was fast-forwarded twice during that run, to c13954d
and 63cc04a, by commits that change the ECO's sign-off configuration, documents and make targets and no stage input.
So this is not one uninterrupted ``make signoff`` from a clean checkout. On 8 threads the ECO stage took about 59
minutes from synthesis to GDS, against about 70 minutes for the release's hold ECO, which routed every wire again;
the steps up to the routed patch are from that run, the repair and the steps after it from the working build at
commit 376a3b0:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis of the patched copy
     - 1.7
   * - cone dumps and patch list
     - 3
   * - patch, placement, leaves, chains (``eco_patch.tcl``)
     - 2.7
   * - route in the scratch session, one try
     - 8.5
   * - wires into the database (``eco_finish.tcl``)
     - 0.3
   * - final report of the routed patch
     - 4.9
   * - repair of the route, four rounds (``eco_repair.sh``)
     - 20.9
   * - final report of the repaired patch
     - 5.6
   * - setup swaps and Vt pass
     - 3.4
   * - final report, corner checks, GDS
     - 8.4

Results of that run (06:28 to 07:28, before the repair stage), the same as those of the working build:

- ``signoff run signoff/kearsarge_rx.toml --record``: **SIGNOFF PASS kearsarge_rx: 28 passed**, figures equal to
  ``runs/signoff.csv``. ``make own-signoff``: 6 passed, 0 failed.
- ``signoff run signoff/kearsarge_rx_sticky_lanes.toml --record`` on the layout before the repair: SIGNOFF FAIL, 27
  passed; failed: routing, drc (section Sign-off, first sign-off).
- ``make own-signoff-sticky``: 7 passed, 0 failed.

After the repair stage came in, the clone was fast-forwarded to commit 376a3b0 and ``make signoff`` ran again from
11:22 to 12:53 (fast-forwarded at 11:57 to 0e3889a, which empties the pending list and changes no stage input). It
found release 1.0 and the ECO's synthesis, cones, patch and route built, ran the repair stage (clean by the router's
checker after four rounds, as in the working build), the Vt stage, the corner checks and the GDS, and then both
sign-offs and both sets of own checks, and exited 0:

- ``signoff run signoff/kearsarge_rx.toml --record``: **SIGNOFF PASS kearsarge_rx: 28 passed**; ``make
  own-signoff``: 6 passed, 0 failed.
- ``signoff run signoff/kearsarge_rx_sticky_lanes.toml --record``: **SIGNOFF PASS kearsarge_rx-sticky_lanes: 29
  passed**; ``runs/signoff.csv`` came out unchanged.
- The repaired and final databases of the ECO are byte for byte equal to the working build's (``cmp``).
- ``make own-signoff-sticky``: 7 passed, 0 failed. Gray buses 144.7 ps delay and 36.4 ps spread at SS, 77.0 and
  19.8 ps at FF; ``core_clk`` insertion 296.9 ps and skew 44.1 ps at SS; SLVT share 17.86%; utilization 58.67%; the
  scan shift through all 13 chains with the ECO's chain list (chains 8, 9 and 10 of 1,311, 1,317 and 1,307 flops),
  the four-state run of the patched RTL and of the ECO netlist, and the floorplan check passed.

The clone's release 1.0 layout and the ECO's steps up to the route came from earlier runs of make in it, so neither
run is one uninterrupted ``make signoff`` from a fresh checkout.

One uninterrupted run
~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 92da106, with an empty build folder and 8 pinned cores, ran ``make
signoff`` once, from 13:12:12 to 18:06:37 (4 h 54 min), and exited 0. Nothing was fast-forwarded or changed in it
during the run, and ``git status`` was clean after it.

.. list-table::
   :header-rows: 1

   * - Part
     - From, to
     - Minutes
   * - release 1.0: synthesis to the eco_vt GDS
     - 13:12 to 16:24:35
     - 192
   * - ECO: synthesis of the patched copy to the GDS
     - 16:24:48 to 17:17:39
     - 53
   * - both sign-off runs and both sets of own checks
     - 17:17:39 to 18:06:37
     - 49

The ECO's steps took 1.8 minutes for synthesis, 0.5 for the cones, 2.7 for the patch, 8.7 for the route, 4.9 for
the routed patch's final report, 20.1 for the repair (141, 19, 5, 1 and 0 violations, as in the working build), 4.6
for the repaired patch's final report, 2.5 for the setup swaps and Vt pass (the same two swaps, setup -5.34 to +7.05
ps), and 6.8 for the final report, the corner checks and the GDS (hold 3.66 ps at FF in both modes, worst slew 295.4
ps at FF, clock-pin slew 36.6 ps at TT).

- ``signoff run signoff/kearsarge_rx.toml --record``: **SIGNOFF PASS kearsarge_rx: 28 passed**, empty pending list.
  ``make own-signoff``: 6 passed, 0 failed (Gray buses 144.7 ps and 36.5 ps at SS, 77.0 and 19.8 ps at FF;
  ``core_clk`` 296.9 ps insertion and 44.1 ps skew; lanes 130.7 to 135.0 ps and 7.0 to 7.8 ps; SLVT 17.88%;
  utilization 58.60%; scan shift; four-state; floorplan).
- ``signoff run signoff/kearsarge_rx_sticky_lanes.toml --record``: **SIGNOFF PASS kearsarge_rx-sticky_lanes: 29
  passed**, empty pending list; ``runs/signoff.csv`` came out unchanged. ``make own-signoff-sticky``: 7 passed, 0
  failed (Gray buses 144.7 and 36.4 ps at SS, 77.0 and 19.8 ps at FF; SLVT 17.86%; utilization 58.67%; scan shift
  through all 13 chains with the ECO's chain list; four-state on the patched RTL and the ECO netlist; floorplan).
- The figures of both ``report.json`` files equal those of the working build's record runs (release 1.0 after the
  Vt stage, and the ECO's run of 11:37) in every figure but ``rtl_simulation_s``, the bench's run time.
- Every database of the run equals the working build's byte for byte (``cmp``): base, eco and eco_vt
  ``6_final.odb``, the ECO's synthesis netlist, and the route, repair and final databases of the ECO. The two GDS
  files, release 1.0's and the ECO's, differ from the working build's only in the dates of their library and
  structure headers (a SHA-256 of each file with those dates zeroed is equal; the script was a one-off and is not
  kept).
- After the run the clone was fast-forwarded to df7105f (unit benches, the per-corner SPEF read of ``make
  timing-report``, documents), and ``make eco-vt eco-sticky-lanes`` in its build folder remade only the patched copy
  and ran no stage.

``make own-checks-bad-sticky`` in the working build showed each of the ECO's own checks failing on its bad input:
the scan shift with release 1.0's chain list on the ECO netlist (errors on chains 8, 9 and 10), the four-state run of
a netlist whose request toggle lost its reset, the LEF pin comparison with one pin turned round, and every new bench
run on the released RTL. ``make views`` at commit 298c78f built the views of release 1.1 from the ECO layout; its
abstract's 233 pins equal those of release 1.0 (``lef_pins_compare.py``).
