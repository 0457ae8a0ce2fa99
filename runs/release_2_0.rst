Release 2.0
===========

Release 2.0 is the derivative ``compact`` (run record Derivative compact) on the tree of commit 84ef389, whose flow is
that of commit 13ccde1 (later commits change documents, CI and the layout picture's path only). **It is signed off
at its die goal.** ``signoff run signoff/kearsarge_rx_compact.toml --release -j 3`` on that commit in the working
build, on 3 cores beside a clean-checkout run, in which no item may stay open and every figure is compared with
``runs/signoff.csv``, ran from 21:49 to 22:26 (37 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       2 of 2 items passed, 188 s
   PASS  slack        36 of 36 items passed, 780 s
   PASS  routing      5 of 5 items passed, 1162 s
   PASS  bench        20 of 20 items passed, 1266 s
   PASS  power        8 of 8 items passed, 1353 s
   PASS  ir           2 of 2 items passed, 1565 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12504
            wire_length_um=3.5819e+05 power_mw=80.459 period_ns=0.94118 setup_slack_ns=0.014181 hold_slack_ns=0.002491
            timed_endpoints=47389 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every applicable check passed; placement, size, structure, grid, design, crossings, lvs, electrical, parasitics,
corners, macros, coverage, rtl, exceptions, constrained, clocks and sdc are the ones not shown. The goals are the
locked die area (at most 28,238 um2), the derivative's own (at most 24,000 um2) and the throughput. SRAM-based
figures (power 80.46 mW, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

Releases 1.1 (``runs/release_1_1.rst``) and 1.0 (``runs/release.rst``) stay signed off and buildable as released.
