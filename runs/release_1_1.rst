Release 1.1
===========

Release 1.1 is the ECO ``sticky_lanes`` on the layout of release 1.0 (run record ECO sticky_lanes). **It is not
signed off**: sign-off's routing and drc checks fail on the 130 corner-spacing and end-of-line violations between
the ECO's routed nets and held wires that stand in ``signoff/pending`` (run record ECO sticky_lanes, sections Sign-off
and Repair of the route).

``signoff run signoff/kearsarge_rx_sticky_lanes.toml --release -j 7 --out build/signoff/release_1_1`` ran on commit
514d120 in the clean clone, whose ECO layout is the one the stage of commit 30e9d52 builds (the ECO's stage scripts
have not changed since), from 10:01 to 10:21 (19 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 167 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  frozen       7 of 7 items passed, 196 s
   PASS  bench        20 of 20 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  power        8 of 8 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 1012 s
   FAIL  drc          3 of 6 items passed, 1023 s
           fail rule/M2.S.6: 10 ... rule/M3.S.6: 28 ... rule/M4.S.2: 2 ... [open: ...]
   FAIL  routing      4 of 12 items passed, 1029 s
           fail rules/Corner_Spacing/M2: 44, M3: 65, M4: 2; Lef58EolKeepOut M2: 3, M3: 6, M4: 6;
                Lef58SpacingEndOfLine M3: 2, M4: 2 [open: ...]
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=80654 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12626
            wire_length_um=3.746e+05 power_mw=81.09 period_ns=0.94118 setup_slack_ns=0.007523 hold_slack_ns=0.00366
            timed_endpoints=47389 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF FAIL kearsarge_rx-sticky_lanes (not signed off): 28 passed; failed: routing, drc; not applicable: antenna,
   rebuilt, levels, faults

Every other applicable check passed, lock, design, crossings, clocks, sdc, electrical, ir, corners and the record's
16 figures among them; the two failed checks fail only on the items that the pending list names. SRAM-based figures
(power 81.09 mW, IR drop, paths through the SRAMs) rest on typical-only SRAM views and are estimates.

Release 1.0 (``runs/release.rst``) stays signed off and buildable as released; release 1.1 goes out with its routing
and drc open, as the pending list says.
