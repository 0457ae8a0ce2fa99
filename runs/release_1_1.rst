Release 1.1
===========

Release 1.1 is the ECO ``sticky_lanes`` on the layout of release 1.0 (run record ECO sticky_lanes), with the repair
of its route, on the tree of commit 0e3889a (the stage of commit 376a3b0; later commits change documents only).
**It is signed off.** ``signoff run signoff/kearsarge_rx_sticky_lanes.toml --release -j 7 --out
build/signoff/release_1_1`` on that commit in the working build, in which no item may stay open and every figure is
compared with ``runs/signoff.csv``, ran from 11:57 to 12:16 (19 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  frozen       7 of 7 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  bench        20 of 20 items passed, 690 s
   PASS  power        8 of 8 items passed, 723 s
   PASS  routing      5 of 5 items passed, 750 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1124 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12626
            wire_length_um=3.7461e+05 power_mw=81.09 period_ns=0.94118 setup_slack_ns=0.007048 hold_slack_ns=0.00366
            timed_endpoints=47389 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-sticky_lanes: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every applicable check passed; placement, size, grid, structure, design, parasitics, electrical, corners,
crossings, constrained, clocks, exceptions, sdc, coverage, macros, ir and rtl are the ones not shown. SRAM-based
figures (power 81.09 mW, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

The earlier release attempt, on commit 514d120 in the clean clone with the layout before the repair of the route,
ended SIGNOFF FAIL, 28 passed, failed on routing (130 corner-spacing and end-of-line violations) and drc (40 deck
markers of the same rules), both then in the pending list.

Release 1.0 (``runs/release.rst``) stays signed off and buildable as released.
