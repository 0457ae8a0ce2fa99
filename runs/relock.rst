Relock mend and the shift-mode CI gate
======================================

Release 2.4 is release 2.3 with the relock mend in ``lane_deskew``, built again from synthesis by release 2.3's
flow, and CI's check of the placed design now fails on shift-mode findings too (Kearsarge-RX specification, sections
Deskew and lock and Relock mend). This record gives the fault, the mend, the bench case, the CI gate, the layout run
and the sign-off.

The fault
---------

With ``core_clk`` at 1.001 GHz and the lanes at 500 MHz, lane 1's marker 16 symbols ahead of the others, the block
locked and decided. About 0.6 us later ``lane_clk3`` stopped, lane 1 overflowed (``STICKY`` ``00000823``), and
``lane_clk3`` ran again. Markers sent on all four lanes at once 2 us after the loss never gave a lock that held:
either ``STATUS.locked`` never rose, or the block locked and lost lock at once by an overflow of all four lanes.
The same markers locked when sent 45 us after the loss, and at 1.0625 GHz when sent 1 us after it.

The FIFO's pointers and count in ``lane_deskew`` were cleared only by the lane's reset, and ``flush`` (raised by
``deskew_ctrl`` at a loss of lock, a restart and the start of a lane reset) cleared only ``matched`` and
``sym_valid``. A lane therefore went back to search with its queue. Search pops one symbol a core cycle while the lane
delivers one a nanosecond, so the queue drains at the core rate less the symbol rate, 0.001 symbols a nanosecond at
1.001 GHz. Until it had drained, lane 1 saw the new marker about 22 symbols after the other lanes, outside the window.
The elastic buffers, full behind their FIFOs at the loss, added up to eight words a lane to the queue.

The bench's first relock case showed it at the RTL of release 2.3: FIFOs at 23, 24, 24 and 23 symbols when the lanes
locked at 0.999 ns, then the overflow, whatever the gap from 0 to 1,000 ns; and at 0.94118 ns FIFOs of 19 to 22
symbols at a lock 0 ns after lane 3's restart, falling to 1 to 4 from 300 ns on, where release 2.4 locks with 1 to 6
(scratch builds with a FIFO monitor, not kept).

The mend
--------

``flow/compact_lp/relock.patch`` clears the FIFO's word pointers, half select and count on ``flush`` and adds a flop,
``discard``, that ``flush`` sets. While it is set the lane reads the elastic buffer whenever it shows a word and
writes nothing into the FIFO, and it clears in the first cycle in which the buffer shows none. ``overflow`` and the
symbol-next term of ``advance`` are gated by it. In a scratch run of ``lane_eb`` and ``lane_deskew`` alone (Icarus, a
full FIFO and a full elastic buffer at the flush, not kept) ``discard`` held for 10 core cycles after the flush cycle
at 0.94118, 0.999 and 0.9998 ns.

Release 2.2's main bench passes all twelve runs on the mended copy. Release 2.2's unit bench of ``lane_deskew``
(``eco/marker_guard/lane_deskew_unit_tb.sv``) fails on the mended module from the first flush on (``BENCH FAIL 20
errors, stopped``, the first ``long run of pops, cycle 27: empty 1 with 2 symbols held``), since its reference keeps
the FIFO through a flush. It is not run on release 2.4's module, and release 2.4 has no unit bench of its own.

The bench case
--------------

``flow/compact_lp/relock_tb.patch`` adds the case as two phases at the end of ``sticky_lanes``, since sign-off takes
twelve runs at most (Kearsarge-RX verification, section Release 2.4). A first form as a run of its own, at 0.999 ns
and at the run's period, was folded in for that reason. It also ran at 1.000 ns, not 0.999, because the clock
generator's half period falls on the 1 ps grid, so the second phase sets 0.998 ns. At 1.0625 GHz release 2.3 locks
and decides in this scenario, so that phase measures the latency from the latest lane's symbol 0 at the pins to the
first group, against the same latency at a fresh lock in the same phase.

.. list-table:: ``sticky_lanes`` relock phases, seed 1 (``make lp-bench``, ``make lp-bench-released``)
   :header-rows: 1

   * - Phase
     - Fresh lock (ns)
     - Release 2.3 relock
     - Release 2.4 relock
     - Limit
   * - 0.94118 ns, markers 20 ns after the stop
     - 204.656
     - 212.098 (+7.442), 118 groups in consecutive cycles
     - 205.504 (+0.848), 18 consecutive
     - +2.032, 40 consecutive
   * - 0.998 ns, markers 1,020 ns after the stop
     - 205.811
     - no group within 1.5 us, ``STATUS.locked`` 0, ``STICKY`` ``00000043``
     - 206.364 (+0.553)
     - +2.146

With the first core edge moved to ten places across a core cycle (a scratch plusarg, not kept), release 2.4 read
+0.84 to +1.24 ns and +0.55 to +0.95 ns, and release 2.3 +5.7 to +8.8 ns at 0.94118 ns and no relock at 0.998 ns but
at one offset, where it relocked 19.7 ns late. Seeds 2, 3 and 7 and every flop at 1 gave the same latencies.
``make lp-bench-released`` passes only when ``sticky_lanes`` fails in the relock phases and the other eleven runs
pass on release 2.3's function, and it runs in CI. ``make lp-bench`` passed 12 of 12 on release 2.4, ``sticky_lanes``
in 1,305 ms (before the case, about 0.9 s).

The shift-mode gate
-------------------

``scripts/check_placed.tcl`` ran ``check_setup`` in both modes but failed only in the functional one. The shift SDC
holds ``scan_en`` at 1, and OpenSTA passes no clock through the kit's ICG with SE held at 1. The check now lifts that
case in shift mode, as the flow's shift-mode hold repair does, and fails on every finding in both modes.

.. list-table:: Shift-mode ``check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops`` at global placement
   :header-rows: 1

   * - Design
     - ``scan_en`` held at 1
     - Case lifted
   * - release 1.0 (CI's placed design, ``make place``)
     - 15,546 unconstrained endpoints, the scan inputs of 10,310 registers among them
     - none (``check_placed: clean``)
   * - release 2.4 (``compact_lp``, the clean run below)
     - 15,546 unconstrained endpoints, the scan inputs of 10,311 of its 11,649 registers among them
     - none

``make ci-shift-bad``, run by ``ci-flow``, reads a shift SDC with ``scan_out[12]`` left out of the core outputs
(``tests/cases/shift_unbudgeted_output.sed``) and passes only when the check fails on it: ``There is 1 unconstrained
endpoint. scan_out[12]``, in 23 s.

Layout run
----------

Release 2.4's stages ran in a clean clone of commit 959eb86 (the mend, before the bench case, which no stage reads)
with an empty build folder, ``make lp-vt`` on 12 pinned threads from 16:45. A second clean clone, of 1a69eb7 with
the bench case, ran ``make signoff-compact-lp`` beside it and wrote byte-identical databases from synthesis to the
tree (every ``sha1sum`` of the stage tables equal, ``4_1_cts`` ``9564c6f193807d86d7b9``); it was stopped there to
free the machine for the ECO below.

.. list-table:: Release 2.4 stages (working build, 12 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis of the patched copy
     - 81,972 cells (release 2.3: 82,244)
     - 1 min 43 s
   * - floorplan (release 2.0's files), global placement with the fabric
     - utilization 62% at the floorplan, 65.68% after placement
     - 10 min 3 s for global placement
   * - tree
     - as release 2.3, no SRAM gate moved up the tree
     - 8 min 49 s
   * - global route with hold repair in both modes
     - no overflow; setup +24.77 ps, hold +13.30 ps
     - 25 min 25 s
   * - detailed route
     - 19,164, 1,596, 701, 7, 0 violations
     - 76 min 47 s, 28.3 GB
   * - Vt pass on the routed database
     - setup +27.39 ps, hold +6.45 ps, 0 cells swapped
     -
   * - ``make lp-check``
     - failed: 70 to 72 slew violations (worst 402.6 ps at SS, 428.4 ps at FF, limit 320 ps); hold at FF in shift mode
       -4.34 ps on ``scan_out[11]``
     -

All the slew violations are loads of one net, ``u_deskew2/net3512``: the placement buffer ``place3513``
(``BUFx10_ASAP7_75t_L``) after ``read_word[0]`` drives 109 loads, 92.2 fF, over about 10 by 12 um. At SS its output
slew is 119.9 ps, and the wire brings it to 242.2 ps at the nearest load and over 400 ps at the far ones (67.1 ps of
wire delay to ``place3512``). Release 2.3's netlist buffered its pointers otherwise, and the placement estimate did
not show this net over the limit. The worst setup path, +27.39 ps against the 27.3 ps floor, ends at
``u_ahb/response_data[30]``.

The hold miss is the own check's reading, not the layout's. ``eco/sticky_lanes/eco_check.tcl`` reads the shift SDC
before the parasitics, so ``at_mean_arrival`` chooses the port budgets' reference pin from unloaded clock wires. At FF
the pin that it chose for ``core_clk`` arrives at 201.32 ps, where the pin chosen with the parasitics read first
arrives at 166.54 ps: ``scan_out[11]`` reads -4.34 ps one way and +30.44 ps the other, and the whole check reads
+6.45 ps with the SPEF first. Sign-off's reading was not taken on this database.

Routed ECO
----------

``flow/compact_lp/eco.tcl`` (``make lp-eco``, variant ``compact_lp_eco``) follows release 1.0's routed ECO
(``flow/eco_hold.tcl``): extracted parasitics at both corners, ``repair_design``, ``repair_timing -setup`` to a 40 ps margin, hold in both modes to 10 ps, then the scan
outputs with 35 ps of extra hold requirement in shift mode so that the own check's reading also keeps its margin.

.. list-table:: ECO runs on the routed database
   :header-rows: 1

   * - Run
     - Repair
     - Outcome
   * - first (commit 53468db)
     - slew: 1 buffer; setup +27.39 to +52.48 ps (1 Vt swap); hold +6.45 to +10.03 ps (12 buffers); 31 nets touched
     - stopped in its route, to add the scan outputs' margin
   * - second (commit d33622a, 15 ps more on the scan outputs)
     - this session read ``scan_out[11]`` at +16.88 ps with 15 ps more, so nothing was repaired
     - stopped before its route
   * - third (commit 48dce88, 35 ps more)
     - as the first, then 5 buffers on the scan outputs (-2.44 to +10.03 ps); 19 cells added or resized, 41 nets
       touched
     - failed in its route's third pass (``[ERROR DRT-1231] Pin u_mlse1/reference[13].shadow[9]$_DFF_P_/SI does not
       have access point``, and ``u_mlse1/best_predecessor[1]$_DFF_P_/SE``), after 1,826, 1,749 and 1,749
       violations, 32 minutes and 30.8 GB
   * - fourth (commit 02a7c2d, neighbours' nets too)
     - as the third; 1,610 cells near the new ones, 2,473 nets routed again
     - 3,757, 1,816 violations, then 1,789 at 70% of the third pass; stopped as not converging
   * - fifth (commit c79fbe2, every signal wire routed again from its guide)
     - as the third; 86,732 nets routed again, with the full route's cap of 15 passes
     - 19,038, 1,621, 738, 7, 1, 1, 0 violations in 50 min 33 s, 30.4 GB; the ECO stage took 57 min (22:21 to 23:19)

The ECO's route ran without the route lock, since no other route was running.

The third run stopped on the trap that the installed sign-off's notes describe for an ECO route on a routed block:
pins of untouched flops without an access point, here two scan pins in ``u_mlse1``. The count of violations also
stood still over the second and third passes (1,826, 1,749, 1,749), where the full route fell from 1,596 to 701 in
its third pass.

A fourth run (commit 02a7c2d, ``make lp-eco``, 21:07 to 21:59) also destroyed the wires of every net of the 1,610
cells within 2 um of a new cell and of the two flops, 2,473 nets in all. Its route went from 3,757 violations after
the first pass to 1,816 after the second, and stood at 1,789 at 70% of the third, 19 to 20 minutes a pass, so it was
stopped as not converging. Each pass of the ECO route walks the whole die, as the full route does. Most of the
violations that stood were metal spacing on M1 (615) and M2 (1,131) around wires kept from the database, which only 19
moved cells could not explain, and which the router did not repair.

The fifth run (commit c79fbe2) destroys every signal wire, clock nets included, and routes them again from their
global-route guides with the flow's own route arguments (``-droute_end_iter 15``), as release 1.0's ECO does. Its
route followed the full route's course (19,038 violations after the first pass against 19,164) and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19038.
   [INFO DRT-0199]   Number of violations = 1621.
   [INFO DRT-0199]   Number of violations = 738.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:53:18, elapsed time = 00:50:33, memory = 26814.74 (MB), peak = 30431.09 (MB)

Then the Vt pass (``make lp-vt``) found nothing to swap, and ``make lp-check`` passed:

.. code-block:: text

   Setup swaps: 0 cells swapped, worst setup 32.66 ps
   ECO Vt: after, 0 cells swapped, worst hold 9.08 ps, worst setup 32.66 ps, 0 endpoints below 6.0 ps
   CHECK SS func hold_ps 23.92 slew_worst_ps 231.9 slew_limit_ps 320.0 slew_violations 0 cap_violations 0 clock_pin_slew_ps 55.3
   CHECK TT func hold_ps 13.80 slew_worst_ps 198.4 slew_limit_ps 320.0 slew_violations 0 cap_violations 0 clock_pin_slew_ps 43.6
   CHECK FF func hold_ps 7.51 slew_worst_ps 204.5 slew_limit_ps 320.0 slew_violations 0 cap_violations 0 clock_pin_slew_ps 44.1
   CHECK FF shift hold_ps 7.51 slew_worst_ps 204.5 slew_limit_ps 320.0 slew_violations 0 cap_violations 0 clock_pin_slew_ps 44.1

The ECO read setup at +52.48 ps before its route, with the old wires' parasitics; with every wire routed again the
worst path, ``u_ahb/access_address[1]`` to ``u_ahb/response_data[30]``, is at +32.66 ps. Hold went from +10.03 ps
before the route to +9.08 ps.

Sign-off
--------

Before the ECO, sign-off ran on the Vt pass of the first routed layout (its GDS written by the
variant's ``do-gds``), at commit 48dce88 in the clean clone's build folder, 12 jobs, 20:52 to 21:05, without
``--record``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 189 s
           fail slew/func/SS: 70 pins over; worst u_deskew2/_1718_/A 0.4026 ns (at most 0.32)
           fail slew/func/FF: 72 pins over; worst u_deskew2/_1718_/A 0.4284 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 194 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.027391, recorded as 0.048388 (within 0.0188)
   figures: ... synth_cells=81963 die_area_um2=23908 ... power_mw=62.579 ... setup_slack_ns=0.027391 hold_slack_ns=0.00645
   SIGNOFF FAIL kearsarge_rx-compact_lp (not signed off): 28 passed; failed: electrical, record; not applicable:
   antenna, rebuilt, levels, faults

The bench (20 of 20 on RTL) and gatesim (24 of 24 on both netlists) include the relock phases of ``sticky_lanes``.
The record compared with release 2.3's rows in ``signoff.csv``.

On the fifth ECO's layout, in the same build folder at commit c79fbe2, ``make signoff-compact-lp SIGNOFF_CORES=12``
(23:34 to 00:04) ran sign-off with ``--record`` and then the 12 own checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  drc          3 of 3 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=8000 synth_cells=81963 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12896
     wire_length_um=3.6809e+05 power_mw=62.579 period_ns=0.94118 setup_slack_ns=0.032659 hold_slack_ns=0.009076
     timed_endpoints=47843 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   12 passed, 0 failed

The worst slew is 231.9 ps at SS on ``u_ahb/_2201_/A``, and ``u_deskew2/net3512`` is under the limit. ``make
views-compact-lp`` and ``make lp-picture`` (``runs/layout_release_2_4.png``) followed; the views' 233 pins equal
release 2.0's floorplan abstract with 0 order misses. ``signoff run signoff/kearsarge_rx_compact_lp.toml --release``
on the record's commit c6bc3b2, with that build folder (01:04 to 01:17), ended ``PASS  record  16 of 16 items
passed`` and ``SIGNOFF PASS kearsarge_rx-compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

The mutants check draws its mutants anew in each run. Its survivors were ``stage0_symbol[24]`` into
``switch_symbols``, ``advance`` stuck at 1 as the condition of ``u_ffe3.tree_valid`` and ``u_mlse1.best_valid``,
``u_tb3.job_active`` stuck at 1 and bit 2 of ``u_lms.symbol``'s reset constant in the ``--record`` run. The
``--release`` run's draw left those and three more: ``u_eb3.write_enable`` stuck at 1 in ``write_gray`` (the main
bench never fills lane 3's elastic buffer), ``u_coef.rst`` stuck at 0 in a shadow-gate enable of ``u_mlse3``, and
``u_ffe3.tree_valid`` stuck at 1 in ``u_mlse3.reference_switch``. No test was added for them in this release.

The stages, the ECO and the sign-off ran in one build folder at the commits named, and no uninterrupted
clean-checkout run of release 2.4 was made at the final flow.

.. list-table:: Release 2.3, and release 2.4 before and after its ECO (sign-off)
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4, before the ECO
     - Release 2.4, signed off
   * - power (mW, estimate)
     - 62.15
     - 62.58
     - 62.58
   * - setup (ps)
     - +48.39
     - +27.39
     - +32.66
   * - hold (ps)
     - +7.08
     - +6.45
     - +9.08
   * - synthesized cells
     - 82,235
     - 81,963
     - 81,963
   * - cell area (um2)
     - 12,834
     -
     - 12,896
   * - slew violations
     - 0
     - 68 to 72, one net
     - 0
