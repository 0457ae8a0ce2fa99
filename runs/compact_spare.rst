Spare cells (release 2.1)
=========================

Release 2.1 is release 2.0 with a fabric of 89 spare clusters (Kearsarge-RX specification, section Spare cells).
The flow variant ``compact_spare`` starts from release 2.0's floorplan database and runs release 2.0's stages with
``flow/compact_spare/config.mk`` at 12 pinned threads. The route was judged in release 2.0's three steps, each on a
saved database. Steps 1 and 2 ran in the working build at commit 2603139 (placement and the tree at 806415a, whose
stage inputs are the same). The clean-checkout run of ``make signoff-compact-spare`` at 2603139 built databases that
are byte-identical to the working build's through global route (section Whole run from a clean checkout). The
released layout comes from a later run, one uninterrupted ``make signoff-compact-spare`` in a fresh clone of
43362a6, in which ``spares.tcl`` also connects the spare cells' supply pins (section Whole run with the final
files).

Step 1: placement and global route
----------------------------------

Global placement took 451 s and ended, as in release 2.0, with an overflow of 0.194. The fabric went in after it:

.. code-block:: text

   Spares: 89 clusters (79 on the grid, 6 for the lane clocks and hclk, 4 added off the grid), 1602 cells, 178 flops
   Spares: clusters by clock: core_clk 83 lane_clk0 1 lane_clk1 1 lane_clk2 1 lane_clk3 1 hclk 2
   Scan: chain 0 on lane_clk0, 213 flops        (211 in release 2.0, and so for chains 1 to 3)
   Scan: chain 4 on hclk, 146 flops             (142)
   Scan: chain 5 on core_clk, 1328 flops        (1,306 to 1,313 on chains 5 to 12)

The legaliser placed the other cells around the fixed clusters with a total displacement of 19,376 um (release 2.0:
18,768 um) and 3.6 um at most, as before, and found no overlap and no padding violation. ``make
check-floorplan-compact-spare`` passed (utilization 66.16% at the floorplan with the spare cells, all 13 chains in
their domains), and ``make check-floorplan-compact-spare-bad`` failed on release 2.0's floorplan, which has no spare
cells. The spare check on the placed database found 89 complete clusters of 203.73 um2 and a largest distance of
16.192 um from a cell to a cluster.

Placed timing at SS (``make compact-spare-timing-report``) has a worst setup slack of +95.3 ps, equal to release
2.0's, on the same path. Lane clocks and ``hclk`` keep 274 ps or more.

The tree builder set targets of 292.9 ps for ``core_clk`` (release 2.0: 296.1 ps) and 130.5 to 137.5 ps for the lane
clocks, and took the spare flops as sinks. Worst setup after the tree and its repair was +50.9 ps (+41.2 ps).

Hold after global route
~~~~~~~~~~~~~~~~~~~~~~~

The first form of the hold pass repaired every endpoint to 22 ps in both modes, 8 ps above release 2.0's margin,
since release 2.0 had come out of routing at -3.28 ps from a 14 ps repair. In shift mode 11,380 endpoints lay under
22 ps (2,743 under 14 ps), and after 3,810 iterations and 2,096 buffers (+1.9% of the area) the repair was still
going, so the run was stopped. We then read release 2.0's routed layout before its Vt-swap pass at FF: only 3
functional and 23 shift endpoints were under 6 ps, and 13 of the shift ones were SE pins in ``u_mlse2``, fed by the
scan-enable tree. A uniform margin pays for thousands of endpoints to save a few. The pass in
``flow/compact_spare/grt_post.tcl`` keeps release 2.0's 14 ps and then repairs shift mode again with the scan enable
arriving 8 ps early, which reaches only its branches:

.. list-table:: Hold repair at the tree and after global route (FF), against release 2.0
   :header-rows: 1

   * - Pass
     - Release 2.0 buffers
     - Release 2.1 buffers
   * - after the tree, both modes (5 ps)
     - 1,499
     - 1,831
   * - after global route, stock functional pass (5 ps)
     - 112
     - 127
   * - shift mode (14 ps), worst before
     - 2,212 (+0.33 ps)
     - 1,299 (+2.61 ps)
   * - functional recheck (14 ps)
     - 3
     - 1
   * - shift mode, scan enable 8 ps early (14 ps)
     - no such pass
     - 56 endpoints, worst +6.43 ps before and +13.81 ps after, no buffer counted
   * - total
     - 3,826
     - 3,258

The scan-enable pass mended its 56 endpoints from +6.43 to +13.81 ps, although the repair's own table counts no
buffer, and it ended with RSZ-0064 (not all within the margin). The design area came to 16,184 um2, 70% of the core
(release 2.0: 15,953 um2, 69%). After the pass the worst setup slack with global-route parasitics was +27.2 ps
(release 2.0: +6.5 ps) and the worst functional hold +13.41 ps.

Global route
~~~~~~~~~~~~

Global route had no overflow on any layer, and demand rose by 0.4 to 2.1% on M2 to M6 with the fabric's tie nets
and the longer wires around it:

.. list-table:: Global route, demand in tracks and share of adjusted capacity
   :header-rows: 1

   * - Layer
     - Release 2.0
     - Release 2.1
   * - M2
     - 147,472 (61.74%)
     - 148,084 (62.16%)
   * - M3
     - 177,357 (51.49%)
     - 181,052 (52.56%)
   * - M4
     - 152,054 (42.64%)
     - 155,158 (43.51%)
   * - M5
     - 84,321 (13.37%)
     - 85,570 (13.57%)
   * - M6
     - 60,226 (12.00%)
     - 60,992 (12.15%)
   * - M7
     - 1,672 (0.33%)
     - 2,302 (0.45%)
   * - Wire length
     - 498,869 um
     - 506,837 um

The congestion map (``scripts/congestion_map.py``) shows no hot region: 99.9% of the gcells are under 70% over M2 to
M7, 70 lie between 70% and 80% and 6 between 80% and 84%, at the west edge near the lane 0 elastic buffer and in the
FFE and LMS region. The busiest 20 um window is in the FFE and LMS region west of the middle (48.6% over all layers,
M2 80.6%).

.. image:: compact_spare_congestion_grt.png

The layout picture marks the spare cells in red. The grid clusters stand in 11 columns and 8 rows, with one column in
each bank channel. Where a cluster would have reached into a halo it moved west along its rows, by 1.0 um in the east
channel, by 2.0 um beside the coefficient SRAM and by 1.5 um beside the south bank row. The four lane clusters sit in
the elastic buffers at the west edge, the two ``hclk`` clusters in the AHB bridge under the north pins, and the four
added clusters in the corridor between the bank rows, one under the coefficient SRAM and three at the east edge.

.. image:: compact_spare_placement.png

Step 2: the first detailed-route pass
-------------------------------------

``make compact-spare-route-pass1`` ran passes 0 and 1 on a copy of the global-route database in 36 minutes at 12
threads, peaking at 28.6 GB:

.. list-table:: Violations after the first two passes
   :header-rows: 1

   * - Pass
     - Release 2.0, first pass without padding
     - Release 2.0, full route with padding
     - Release 2.1
   * - 0
     - 18,791
     - 19,192
     - 19,356
   * - 1
     - 1,634
     - 1,433
     - 1,558

The counts are of the order that converged in release 2.0, so the full route was started on the same database.
After pass 1 ``scripts/drc_by_unit.py`` gives 8.2 to 13.6 violations per 1,000 cells for the FFEs, MLSEs and the LMS
engine, 13 to 37 for the traceback units, and 84 for top-level cells, whose 7,593 cells now hold the 1,602 spares.
The spares are not where the router fails: 16 violations (1%) name a spare cell or a spare tie net, 6 of them on one
tie net. By cell type, the scan flops (45.3 per 1,000, 48.5 in release 2.0 without padding) and the padded complex
gates (AO221x1 355, AO32x1 89) lead as before.

Step 3: the full detailed route
-------------------------------

The full route, capped at 16 passes, ran in the clean-checkout run of ``make signoff-compact-spare`` (section Whole
run from a clean checkout) on the global-route database that equals the working build's. Its first two passes gave
the counts of step 2 exactly, and it converged in seven passes:

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - Release 2.0
     - Release 2.1, run at 2603139
     - Release 2.1, run at 43362a6 (released)
   * - 0
     - 19,192
     - 19,356
     - 19,356
   * - 1
     - 1,433
     - 1,558
     - 1,563
   * - 2
     - 709
     - 861
     - 879
   * - 3
     - 1
     - 6
     - 6
   * - 4
     - 0
     - 1
     - 1
   * - 5
     -
     - 1
     - 1
   * - 6
     -
     - 0
     - 0

Routing took 58.0 minutes at 12 threads (release 2.0: 42.1), the first minute of it on 3 cores before the run was
given the route's 12, and peaked at 28.5 GB in the router (29.2 GB resident for the stage). In the run at 43362a6,
whose placement differs only in the spare cells' supply pins, the route took 59.2 minutes at 12 threads and peaked
at 28.2 GB in the router (28.9 GB resident).

Hold and slew after routing
---------------------------

The routed, extracted layout met setup by +51.2 ps at SS, and the Vt-swap pass made no setup swap. Hold came out of
routing at +0.86 ps, with 10 endpoints under 6 ps. The worst was a scan step from a spare flop into
``u_mlse1/reference[0].shadow[0]``. The pass (``flow/compact_spare/vt_pass.tcl``, release 1.1's pass with a 6 ps
margin) swapped 14 clock cells on capture paths from LVT to SLVT, 4 clock gates and 10 BUFx4 balancing buffers, and
ended at +6.39 ps with no endpoint under 6 ps and setup unchanged. The corner checks (``make compact-spare-check``, one
corner and one mode a session, ``scan_en`` free in shift mode) then read:

.. list-table:: Corner checks of the final layout
   :header-rows: 1

   * - Corner
     - Hold, func / shift (ps)
     - Worst slew (ps)
     - Clock-pin slew (ps)
   * - SS
     - 9.49 / 9.49
     - 258.6
     - 42.9
   * - TT
     - 8.94 / 10.69
     - 250.0
     - 39.2
   * - FF
     - 6.39 / 3.10
     - 262.1
     - 39.1

The shift-mode figure at FF is below the goal by this check's measure. Its three endpoints under 5 ps (+3.10 ps at
the SI pin of ``u_ffe3/volterra_product1[15]``, +4.10 ps at a spare flop's SI, +4.89 ps) are scan steps that read
+6.39 ps or more in the functional mode. Sign-off reads +6.4 ps at FF in both modes (section Sign-off).

The difference was traced on the final database of the clean-checkout build, and the register-path and port
figures below were read again on the released database of the run at 43362a6 (+3.09 ps there in place of +3.10 ps;
the core_clk figures equal). The sessions were OpenSTA at FF in shift mode with the flow's extracted parasitics, one corner a
session; their scripts were scratch scripts and are not kept:

- The three endpoints are the heads of chains 6, 7 and 8, whose paths start at the ports ``scan_in[6]``,
  ``scan_in[7]`` and ``scan_in[8]``. From registers alone (``report_checks -from [all_registers -clock_pins]``),
  the worst hold in shift mode at FF is +6.39 ps at ``u_mlse0/reference[9].metric_carry[4]/SI``, the endpoint and
  figure that sign-off reports (``hclk`` +12.7 ps, lane clocks +12.0 ps or more, on the released database).
- A core scan input's budget counts from a register clock pin at the mean ``core_clk`` arrival, which the shift
  SDC's helper picks while the SDC is read. In the check's session ``scan_en`` is still held at 1 then (the check
  frees it after reading the SDC), and with the stock clock-gate view an ICG whose SE is held at 1 passes no edge in
  OpenSTA, so the gated registers drop out of the mean and the helper picks an earlier pin,
  ``spare_2510_389_SDFHx1_0/CLK`` at 147.6 ps. Sign-off, which times the gated registers in shift mode, picks
  ``u_coef/h0[8]$_DFFE_PP_/CLK`` for the same ports.
- On sign-off's reference the three paths have +11.5, +12.5 and +13.3 ps of hold at FF in shift mode (its
  ``timing/shift/FF`` slack table). Holding ``scan_en`` at 1 in the check's session instead leaves +4.10 ps, on the
  same reference pin and for the same reason.

So the figure below 5 ps is the check's port budget, not a register path; no register path in either mode is under
+6.39 ps at FF. The check (``eco/sticky_lanes/eco_check.tcl``) is a stage input of release 1.1 and is left as it
is.

Release 2.0 needed 3 swaps to reach +2.49 ps from -3.28 ps. In release 2.1 the hold repairs placed 568 fewer buffers,
and the worst hold went from +13.41 ps after global route (functional mode, global-route parasitics) to +0.86 ps
after routing (both modes, extracted), 12.6 ps down against release 2.0's 16.9 ps.

Sign-off
--------

``signoff run signoff/kearsarge_rx_compact_spare.toml -j 8 --record`` ran in the clean-checkout run on the
compact_spare_vt layout. Its first run failed:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 50 s
           fail pins: 2848 supply pins are on no net of their kind (global_connect ties cells that were added late):
           spare_2063_304_TIELOx1_0/VDD, spare_2063_304_TIELOx1_0/VSS, spare_2063_304_BUFx2_0/VDD, ...
   ERROR ir           0 of 1 items passed, 607 s
           error run: the current of spare_2063_304_TIELOx1_0, spare_2063_304_BUFx2_0, spare_2063_304_BUFx4_0 and 1421
           more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL kearsarge_rx-compact_spare (not signed off): 27 passed; failed: grid, ir

The 2,848 pins are the supply pins of the 1,424 spare gates and tie cells. ``spares.tcl`` sets ``dont_touch`` on
them, odb refuses to connect a pin of a ``dont_touch`` instance (as it had refused the tie nets, ODB-0369), and
``global_connect`` skipped them without a message. Their rails abut the rows' as for any cell, so the GDS was whole,
but the database did not say so. The post-route stage was then made to connect them before the Vt-swap pass
(``Spares: 2848 supply pins connected``), and the run was made again from that stage. The fix at the cause came
after: since commit 43362a6, ``spares.tcl`` connects each spare cell's supply pins to the block's one power and one
ground net as it creates the cell, before it sets ``dont_touch``, and the post-route connection is gone. On release
2.0's placement that gave 3,204 supply pins on their nets and none open (the flops' pins too, which
``global_connect`` had reached). The released layout was built so, in one run (section Whole run with the final
files). The second run of the sign-off above:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  frozen       2 of 2 items passed, 199 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  routing      5 of 5 items passed, 870 s
   PASS  gatesim      24 of 24 items passed, 933 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12737
            wire_length_um=3.6476e+05 power_mw=81.019 period_ns=0.94118 setup_slack_ns=0.051199 hold_slack_ns=0.006388
            timed_endpoints=47745 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked die area, the derivative's 24,000 um2, the hold goal of 5 ps and the throughput. Hold is
+6.4 ps at FF in both modes, +9.5 ps at SS and +10.7 ps at TT. Static IR drop is 0.97% on VDD and 1.13% on VSS, and
power at SS on the workload 81.02 mW (release 2.0: 80.46 mW); both are estimates, since the SRAM views are typical
only. The spare cells needed no entry in the configuration: the structure check raised nothing on their open outputs
or tied inputs, and equivalence and the RTL comparison passed with the spare flops in the chains. The spare flops'
clock power at SS is 212.8 uW by ``scripts/spare_power.tcl`` (clock-pin internal power 173.6 uW, 82.1 fF of clock
pins switched at 34.6 uW, leakage 4.5 uW, all at the core_clk period), an estimate. ``make spare-slack`` found no
routed endpoint with less setup slack at SS than a spare's 27.3 ps.

Whole run from a clean checkout
-------------------------------

``make signoff-compact-spare`` ran in a fresh clone of commit 2603139 with an empty build folder (but for a link to
the working build's route lock, so that the two builds never routed in detail at once), at 12 pinned threads,
beside the working build's first-pass route. It started at 02:26 on cores 12 to 14 and was moved to cores 0 to 11
when its detailed route took the lock at 03:23. Its databases through global route are byte-identical to the
working build's (``cmp`` on ``3_3_place_gp.odb``, ``4_cts.odb`` and ``5_1_grt.odb``), and its route repeated the
first-pass counts of step 2. The clone was fast-forwarded once during the route, to 34cf1a0 (own checks and
documents, no stage input). The first invocation ended at 05:22 after 2 h 55 min 47 s, exit 2, with a peak of
29.2 GB resident (the detailed route): sign-off failed on grid and ir (section Sign-off), and the four-state own check
failed on ODB-0372 where its script removed the spare cells with ``dont_touch`` still set.

The clone was then fast-forwarded to 5211af9, which connects the spare cells' supply pins in the post-route stage
and lifts ``dont_touch`` in the four-state script, and ``make signoff-compact-spare`` was invoked again. It reran only
the stage whose inputs changed: the Vt-swap pass (the same 14 swaps and +6.39 ps), the final report, the corner
checks (the same figures), the GDS, the sign-off (SIGNOFF PASS, 29 passed) and the own checks, from 05:25 to 06:31
(1 h 6 min), and exited 0 with 11.2 GB at its peak. The own checks all passed:

.. code-block:: text

   core_clk_registers 10631   core_clk_insertion_ps 307.9   core_clk_skew_ps 60.2
   lane_clk0_registers 213    lane insertion 129.5 to 137.8 ps, skew 7.3 to 9.3 ps
   slvt_share_pct 17.76
   SCAN PASS                  (13 chains, scan_chain0_errors to scan_chain12_errors 0)
   FOURSTATE PASS             (RTL, and the netlist with 1602 spare cells left out, drawn and inverse)
   Utilization 66.16% (cells 11860.5 um2, SRAMs 3511.2 um2), die 182.952 x 130.680 um, aspect 1.400
   SPARE: 89 clusters, 89 complete, 1602 cells, 178 flops, 0 in use
   SPARE: area 203.73 um2
   SPARE: largest distance 16.200 um, from u_mlse3/_08600_ (147.85, 48.73 um) to cluster spare_2510_149
   spare_bad_incomplete ... spares_in_use_bad: each failed on its own miss, as it must
   10 passed, 0 failed

The Gray buses are 145.9 ps and 23.5 ps at worst at SS (``write2``) and 78.0 ps and 12.4 ps at FF. The views
(``make views-compact-spare``, in the clone with release 1.1's and release 2.0's abstracts copied from the working
build, since the clone had built neither) passed their checks: 231 signal pins in release 1.1's edges and order,
0 misses, and 233 pins equal to release 2.0's in shape.

The two invocations took 4 h 2 min of machine time in all.

Whole run with the final files
------------------------------

Commit 43362a6 moved the supply-pin connection into ``spares.tcl`` (section Sign-off), which changes the placement
stage's input. ``make signoff-compact-spare`` then ran once, uninterrupted, in a fresh clone of 43362a6 with an
empty build folder (but for the link to the route lock), on cores 0 to 11 at 12 pinned threads, under ``/usr/bin/time
-v``, while the machine's other three cores ran a CI trial and the hold trace of section Hold and slew after
routing. Nothing was fast-forwarded during it.

.. list-table:: Stages of the run, 07:26:10 to 10:27:41
   :header-rows: 1

   * - Stages
     - Until
     - Minutes
   * - release 1.1 synthesis, release 1.0 synthesis and floorplan (frozen-port reference), release 2.0 floorplan
     - 07:35
     - 9
   * - placement with the fabric (89 clusters, 1,602 cells, 178 flops) and scan stitching
     - 07:49
     - 14
   * - tree and hold repair (1,775 and 56 hold buffers, as before)
     - 07:57
     - 7
   * - global route with hold repair (127, 1,299 and 1 hold buffers; no overflow; wire 506,837 um, as before)
     - 08:16
     - 20
   * - detailed route, 7 passes
     - 09:18
     - 62
   * - fill, final report and GDS of the routed layout
     - 09:25
     - 7
   * - Vt-swap pass, final report, corner checks, GDS
     - 09:54
     - 29
   * - ``signoff run signoff/kearsarge_rx_compact_spare.toml -j 8 --record``
     - 10:12
     - 19
   * - own checks (``make own-signoff-compact-spare``)
     - 10:27
     - 15

It exited 0 after 3 h 1 min 30 s of wall time, with a peak of 28.9 GB resident (the detailed route). The route
gave 19,356, 1,563, 879, 6, 1, 1 and 0 violations (step 3). The Vt-swap pass made the same 14 swaps, from +0.86 to
+6.39 ps, with setup +51.20 ps and no setup swap, and the corner checks read the figures of section Hold and slew
after routing but for the FF shift-mode figure, +3.09 ps (+3.10 ps before). Sign-off:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 63 s
   PASS  frozen       2 of 2 items passed, 150 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  ir           2 of 2 items passed, 913 s
   PASS  routing      5 of 5 items passed, 940 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12737
            wire_length_um=3.6476e+05 power_mw=81.02 period_ns=0.94118 setup_slack_ns=0.051199 hold_slack_ns=0.006388
            timed_endpoints=47745 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(the other 20 checks passed as well; the excerpt keeps those named in this record). Nothing was listed under the
pending list. Hold is +6.4 ps at FF, +9.5 ps at SS and +10.7 ps at TT in both modes, setup +51.2 ps at SS; static IR
drop 0.97% on VDD and 1.13% on VSS, power at SS on the workload 81.02 mW (both estimates: the SRAM views are typical
only); coverage 99.7% of lines and 98.0% of branches, mutants 96.7% and 85.0%. ``runs/signoff.csv`` took the run's
figures (power 81.0196 mW, wire 364,761 um; 81.0194 mW and 364,758 um before). The own checks:

.. code-block:: text

   core_clk_registers 10631   core_clk_insertion_ps 307.9   core_clk_skew_ps 60.2
   lane_clk0..3_registers 213 lane insertion 129.5 to 137.8 ps, skew 7.3 to 9.3 ps
   gray worst             SS 145.9 / 23.5 ps (write2), FF 78.0 / 12.4 ps (write2)
   slvt_share_pct 17.76
   SCAN PASS                  (13 chains)
   FOURSTATE PASS             (RTL, and the netlist with 1602 spare cells left out)
   Utilization 66.16% (cells 11860.5 um2, SRAMs 3511.2 um2), die 182.952 x 130.680 um, aspect 1.400
   SPARE: 89 clusters, 89 complete, 1602 cells, 178 flops, 0 in use
   SPARE: clusters by clock: core_clk 83, lane_clk0 1, lane_clk1 1, lane_clk2 1, lane_clk3 1, hclk 2
   SPARE: area 203.73 um2
   SPARE: largest distance 16.200 um, from u_mlse3/_08600_ (147.85, 48.73 um) to cluster spare_2510_149
   spare_bad_incomplete ... spares_in_use_bad: each failed on its own miss, as it must
   10 passed, 0 failed

After the run, in the same clone: ``make spare-slack`` found 0 endpoints with less than 27.3 ps of setup slack at
SS; ``scripts/spare_power.tcl`` gave 212.8 uW for the spare flops' clock power at SS (internal 173.6 uW, 82.1 fF of
clock pins switched at 34.6 uW, leakage 4.51 uW; an estimate); ``make compact-spare-picture`` on the routed database
gave a picture byte-identical to ``runs/layout.png``; and ``make views-compact-spare``, with release 1.1's and
release 2.0's abstracts copied from the working build and named old (``make -o``) so that their chains were not
rebuilt, passed its checks: 231 signal pins against release 1.1's, 0 misses, and 233 pins equal to release 2.0's.
