Release 2.2
===========

Release 2.2 is the metal-only ECO ``marker_guard`` on release 2.1 (run record ECO marker_guard) on the tree of commit
f43105e, whose stages are those of commit ccf2f3a. **It is signed off with no cell added, removed, resized or moved
and every layer below M1 equal to release 2.1's.** ``signoff run signoff/kearsarge_rx_marker_guard.toml --release
-j 4`` on that commit, in the working build, on the marker_guard layout that ``signoff run ... --record`` had judged
at commit 6299f3e (SIGNOFF PASS, 29 passed, which wrote the configuration's row of ``runs/signoff.csv``), in which no
item may stay open and every figure is compared with that row, ran from 14:35 to 15:17 (42 minutes) on 3 pinned cores
beside a layout run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  frozen       6 of 6 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  crossings    9 of 9 items passed, 906 s
   PASS  equiv        6 of 6 items passed, 1221 s
   PASS  power        8 of 8 items passed, 1427 s
   PASS  bench        20 of 20 items passed, 1522 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  routing      5 of 5 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 2160 s
   PASS  drc          3 of 3 items passed, 2220 s
   PASS  mutants      2 of 2 items passed, 2496 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=82226 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12737
            wire_length_um=3.6582e+05 power_mw=81.024 period_ns=0.94118 setup_slack_ns=0.050878
            hold_slack_ns=0.006391 timed_endpoints=47777 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-marker_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every applicable check passed; placement, design, size, structure, electrical, parasitics, corners, macros,
exceptions, constrained, clocks, sdc and coverage are the ones not shown. The goals are the locked die area (at most
28,238 um2), release 2.1's die goal (at most 24,000 um2) and hold goal (at least 5 ps, +6.391 ps), the throughput,
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` (0 each, at most 0) and ``nets_rerouted``
(121, at most 264). ``frozen`` found 0 changes of ports, pins, pin order, outline, clock tree and base layers
against release 2.1's signed-off final database. IR drop is 0.97% on VDD and 1.13% on VSS, coverage 99.4% of lines
and 97.1% of branches, and mutants 90.0% of all and 80.0% of control (27 of 30 and 16 of 20 caught). SRAM-based
figures (power 81.02 mW, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

The masks that differ from release 2.1 are M1 to M7 and V1 to V6 (``make mask-list``, integration notes, section
Release 2.2). Release 2.2 replaces release 2.1 as the database for tape-out of the compact die. Releases 2.1
(``runs/release_2_1.rst``), 2.0, 1.1 and 1.0 stay signed off and buildable as released.

Release run on the final tree
-----------------------------

After that run, the hold stage's repair path was run through its route in a trial, and the three faults that it found
were fixed in ``hold_fix.tcl``, the spare check and the four-state step (run record ECO marker_guard, section Hold
repair through its route). None of them is on the path that release 2.2's layout takes: with the fixed
``hold_fix.tcl``, ``make marker-final`` gave a byte-identical final database and netlist. ``signoff run
signoff/kearsarge_rx_marker_guard.toml --release -j 12`` ran again on the tree of commit a4c5009, in a copy of the
clean-checkout build of fd4a49d with that ``make marker-final`` rerun in it, from 21:25:17 to 21:35:35 (10 min 18 s on
12 pinned cores):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 489 s
   PASS  rtl          7 of 7 items passed, 556 s
   PASS  drc          3 of 3 items passed, 558 s
   PASS  routing      5 of 5 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 605 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=82226 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12737
            wire_length_um=3.6582e+05 power_mw=81.024 period_ns=0.94118 setup_slack_ns=0.050878
            hold_slack_ns=0.006391 timed_endpoints=47777 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-marker_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every applicable check passed, the 20 not shown among them, with the same figures as the run at f43105e. The record's
16 figures equal the row that the clean-checkout run's ``--record`` wrote.
