Release 2.1
===========

Release 2.1 is the derivative ``compact`` with its spare-cell fabric (run record Spare cells) on the tree of commit
b907423, whose flow is that of commit 43362a6; later commits change documents only. **It is signed off at its die
and hold goals.** ``signoff run signoff/kearsarge_rx_compact_spare.toml --release -j 8`` on that commit, in the
clean-checkout clone whose build it judged (the one uninterrupted ``make signoff-compact-spare`` at 43362a6,
fast-forwarded to b907423 after it), in which no item may stay open and every figure is compared with
``runs/signoff.csv``, ran from 10:37 to 10:57 (19.5 minutes) on 12 pinned cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  bench        20 of 20 items passed, 184 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  frozen       2 of 2 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  power        8 of 8 items passed, 618 s
   PASS  ir           2 of 2 items passed, 800 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  gatesim      24 of 24 items passed, 1005 s
   PASS  routing      5 of 5 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12737
            wire_length_um=3.6476e+05 power_mw=81.02 period_ns=0.94118 setup_slack_ns=0.051199
            hold_slack_ns=0.006388 timed_endpoints=47745 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

An earlier release run, at commit 848ac45 on the layout of the two-invocation clean-checkout run (stages of
2603139, supply pins connected after routing), also ended SIGNOFF PASS with 30 passed and the record's 16 of 16
(06:23 to 06:43); that layout is superseded by the one above.

Every applicable check passed; placement, size, structure, design, crossings, electrical, parasitics, corners,
macros, coverage, rtl, exceptions, constrained, clocks and sdc are the ones not shown. The goals are the locked die
area (at most 28,238 um2), the derivative's own (at most 24,000 um2), the hold goal of release 2.1 (at least 5 ps)
and the throughput. SRAM-based figures (power 81.02 mW, IR drop, paths through the SRAMs) rest on typical-only SRAM
views and are estimates.

Release 2.1 replaces release 2.0 as the database for tape-out of the compact die. Releases 2.0
(``runs/release_2_0.rst``), 1.1 (``runs/release_1_1.rst``) and 1.0 (``runs/release.rst``) stay signed off and
buildable as released.
