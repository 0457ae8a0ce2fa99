Runs
====

Each row is one run of the flow. Setup figures are at SS (0.63 V, 100 C) in ``func`` with 5% OCV and the
uncertainties; before the clock tree they use ideal clocks and placement parasitics. Hold before the clock tree is
not meaningful and is left out. Area is the standard-cell area the flow reports, SRAMs included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial, first RTL
     - before dfebb71
     - clock tree
     - -1,702
     - -2,079
     - +14 at FF
     - 0.195 (placement)
     - not routed
     - 15,805
   * - CI trial, ``FFE_TAPS`` = 6
     - dfebb71
     - global placement
     - +88.2
     - 0
     - n/a
     - 0.194 (placement)
     - not routed
     - 15,241
   * - B5 check, ``FFE_TAPS`` = 12
     - dfebb71 with 12 taps
     - global placement
     - +19.0
     - 0
     - n/a
     - 0.194 (placement)
     - not routed
     - 17,442

   * - balanced tree
     - 5ecf8dd
     - global route (detailed route stopped)
     - -14.6
     - -17.5
     - +5.0 at FF
     - 0 (global route)
     - 26,392 after the first detailed-route pass
     - 16,063
   * - first full pass
     - 98e4e37
     - GDS, full sign-off (FAIL: ir, slack, electrical)
     - +44.2 (sign-off)
     - 0
     - -7.1 at FF (sign-off), 18 endpoints
     - 0 (global route)
     - 0 after 7 detailed-route passes; sign-off routing and drc passed
     - 16,146
   * - hold ECO, first run
     - ac38d84
     - ECO detailed route, stopped in pass 2 (DRT-1231)
     - +44.2 before the ECO
     - 0
     - -5.5 at FF before the ECO (flow, extracted)
     - n/a
     - 1,711 after pass 1
     - n/a
   * - hold ECO, every wire routed again
     - 453d12c
     - ECO variant, GDS, full sign-off (FAIL: clocks, electrical; open: ir, slack)
     - +50.2 (sign-off)
     - 0
     - -1.5 at FF in shift mode (sign-off), 7 endpoints
     - n/a
     - 0 after 7 detailed-route passes; routing and drc passed
     - 16,153
   * - closure run
     - 1fbc1f5
     - GDS, ECO at 5 ps, full sign-off (OPEN: slack)
     - +38.2 (sign-off); +14.3 at global route
     - 0
     - -3.4 at FF (sign-off), 1 endpoint, both modes
     - 0 (global route)
     - 0 after 7 detailed-route passes (18,160 after pass 0); routing and drc passed
     - 12,606 (sign-off cell area)
   * - closure ECO, touched nets only
     - 1fbc1f5 with the ECO routing touched nets
     - ECO detailed route, stopped in pass 0 (DRT-1231)
     - +34.6 before the ECO
     - 0
     - -3.4 at FF before the ECO (flow, extracted)
     - n/a
     - 665 at 40% of pass 0
     - n/a
   * - closure, Vt swaps on clock paths (eco_vt)
     - 5454a64
     - eco_vt variant, GDS, full sign-off with ``--record``
     - +37.9 (sign-off)
     - 0
     - +3.65 at FF (sign-off), both modes
     - n/a (no wire moved)
     - 0; routing and drc passed
     - 12,606 (sign-off cell area)
   * - ECO sticky_lanes (release 1.1), scratch route with held wires
     - 30e9d52
     - sticky_lanes variant, GDS, full sign-off with ``--record`` (FAIL: routing, drc)
     - +7.5 (sign-off)
     - 0
     - +3.66 at FF (sign-off), both modes
     - n/a (route of 528 nets)
     - 0 by the router; 130 by sign-off's routing rules against held wires
     - 12,626 (sign-off cell area)
   * - ECO sticky_lanes, four repairs of the route (trials 2, 3, 3b, 4)
     - 514d120
     - copies of the routed patch (``sticky_lanes_rdev``), ``eco/sticky_lanes/trials/``; not in the flow
     - n/a
     - n/a
     - n/a
     - n/a
     - 644 router markers, stopped (2); 156 to 119 (3) and 185 (3b) by the router's checker; DRT-1231 (4)
     - n/a
   * - ECO sticky_lanes with the route repair (``sticky_lanes_repair``), release 1.1
     - 376a3b0
     - sticky_lanes variant, GDS, full sign-off with ``--record`` (PASS, 29 passed)
     - +7.05 (sign-off)
     - 0
     - +3.66 at FF (sign-off), both modes
     - n/a (repair of 79 nets: 125 patch rectangles, 9 routes of 7 nets)
     - 0 by the router's checker after 4 rounds; 0 by sign-off
     - 12,626 (sign-off cell area)
   * - derivative compact, first placement (release 2.0)
     - cb1ce08
     - first-pass route (``compact_pass1``), passes 0 and 1
     - +95.3 placed; +10.2 at global route
     - 0
     - +13.4 at global route (FF, after the 14 ps pass)
     - 0 (global route)
     - 18,791 after pass 0, 1,634 after pass 1
     - 15,977 (flow, at global route)
   * - derivative compact, padding by cell type (release 2.0)
     - 13ccde1
     - compact_vt variant, GDS, full sign-off with ``--record`` (PASS, 29 passed)
     - +14.2 (sign-off); +6.5 at global route
     - 0
     - +2.49 at FF (sign-off), both modes; -3.28 before the Vt pass
     - 0 (global route)
     - 0 after 5 detailed-route passes (19,192 after pass 0, 1,433 after pass 1); routing and drc passed
     - 12,504 (sign-off cell area)
   * - spare cells, hold margin 22 ps after global route (release 2.1)
     - 806415a
     - global route, hold pass stopped after 2,096 buffers (11,380 endpoints under the margin)
     - +95.3 placed; +50.9 after the tree
     - 0
     - not reached
     - not reached
     - not reached
     - 15,977 (flow, after the tree)
   * - spare cells, scan-enable hold pass (release 2.1)
     - 2603139
     - first-pass route (``compact_spare_pass1``), passes 0 and 1
     - +95.3 placed; +27.2 at global route
     - 0
     - +13.41 at global route (FF, functional mode)
     - 0 (global route)
     - 19,356 after pass 0, 1,558 after pass 1
     - 16,184 (flow, at global route)
   * - spare cells, clean checkout (release 2.1)
     - 2603139, then 5211af9 from the Vt-swap pass on
     - compact_spare_vt variant, GDS, full sign-off with ``--record`` (PASS, 29 passed, second run)
     - +51.2 (sign-off)
     - 0
     - +6.4 at FF (sign-off), both modes; +0.86 before the Vt pass
     - 0 (global route)
     - 0 after 7 detailed-route passes (19,356, 1,558, 861, 6, 1, 1, 0); routing and drc passed
     - 12,737 (sign-off cell area)
   * - spare cells, supply pins connected in ``spares.tcl``, one uninterrupted clean-checkout run (release 2.1)
     - 43362a6
     - compact_spare_vt variant, GDS, full sign-off with ``--record`` (PASS, 29 passed), own checks 10 of 10; 3 h 1 min
       30 s, 28.9 GB peak
     - +51.2 (sign-off)
     - 0
     - +6.4 at FF (sign-off), both modes; +0.86 before the Vt pass
     - 0 (global route)
     - 0 after 7 detailed-route passes (19,356, 1,563, 879, 6, 1, 1, 0); routing and drc passed
     - 12,737 (sign-off cell area)
   * - metal-only ECO marker_guard, working build (release 2.2)
     - fee47cd (patch, route, repair), 2c75181 and ccf2f3a (hold stage, final)
     - marker_guard variant, GDS, full sign-off without ``--record`` (29 passed, ``record`` had no row yet)
     - +50.9 (sign-off)
     - 0
     - +6.39 at FF (sign-off), both modes; no spare buffer taken
     - no overflow (global route of the 120 touched nets, 1,959 um)
     - 0 after 4 passes of the scratch route (193, 8, 1, 0), then 3 repair rounds (23, 6, 4, 0); routing and drc
       passed
     - 12,737 (sign-off cell area)
   * - metal-only ECO marker_guard, one uninterrupted clean-checkout run of ``make signoff-marker-guard``, release
       2.1 built under it (release 2.2)
     - fd4a49d
     - marker_guard variant, GDS, full sign-off with ``--record`` (PASS, 29 passed, rows unchanged), own checks 15 of
       15; 2 h 53 min 22 s, 29.1 GB peak
     - +50.9 (sign-off)
     - 0
     - +6.39 at FF (sign-off), both modes; no spare buffer taken
     - no overflow (global route of the 120 touched nets, 1,959 um)
     - 0 after 4 passes of the scratch route (193, 8, 1, 0), then 3 repair rounds (23, 6, 4, 0); routing and drc
       passed
     - 12,737 (sign-off cell area)
   * - ``compact_lp_ungated``, release 2.2's resynthesis through release 2.1's flow (SRAM gate reference)
     - 2156157
     - global route
     - +10.24
     - 0
     - +11.24 after the pass
     - no overflow
     - not routed
     - lever reference, 81.48 mW (own, placement parasitics)
   * - ``compact_lp_ref``, release 2.3's netlist, no setup margin (cell-lever reference)
     - 56846af but for the margin
     - global route
     - +1.41
     - 0
     - +13.58 after the pass
     - no overflow
     - not routed
     - lever reference, 62.47 mW (own, placement parasitics)
   * - ``compact_lp``, release 2.3, working build
     - 56846af; Vt pass d7bc378
     - compact_lp_vt variant, GDS, full sign-off without ``--record`` (29 passed, ``record`` had no row yet), own
       checks 12 of 12
     - +20.49 at global route; +48.39 (sign-off)
     - 0
     - +13.58 at global route; +7.08 at FF (sign-off), both modes, no Vt swap
     - no overflow
     - 19,253 after pass 0, then 1,708, 897, 11, 0; routing and drc passed
     - 12,834 (sign-off cell area)
   * - ``compact_lp``, release 2.3, one uninterrupted clean-checkout run of ``make signoff-compact-lp``
     - c2383b5
     - compact_lp_vt variant, GDS, full sign-off with ``--record`` (PASS, 29 passed), own checks 12 of 12; 2 h 6 min
       34 s, 29.9 GB peak; databases byte-identical to the working build's
     - +48.39 (sign-off)
     - 0
     - +7.08 at FF (sign-off), both modes, no Vt swap
     - no overflow
     - 19,253 after pass 0, then 1,708, 897, 11, 0; routing and drc passed
     - 12,834 (sign-off cell area)
   * - ``compact_lp``, release 2.4, clean clone, ``make lp-vt`` to the Vt pass
     - 959eb86
     - routed, Vt pass; ``make lp-check`` failed (70 to 72 slew violations on one net, own shift-mode hold reading
       -4.34 ps on ``scan_out[11]``)
     - +27.39 (extracted, SS)
     - 0
     - +6.45 at FF, both modes (Vt pass)
     - no overflow
     - 19,164 after pass 0, then 1,596, 701, 7, 0
     - 16,506 (design area, 71% of the core)
   * - ``compact_lp_eco``, release 2.4, routed ECO, third run
     - 48dce88
     - ECO route failed in its third pass, DRT-1231 on two untouched scan pins
     - +52.48 (before its route)
     - 0
     - +10.03 (before its route)
     - no overflow
     - 1,826, 1,749, 1,749 (not converging)
     - 
   * - ``compact_lp_eco``, release 2.4, routed ECO, fourth run (neighbours' nets too)
     - 02a7c2d
     - ECO route stopped in its third pass, not converging
     - +52.48 (before its route)
     - 0
     - +10.03 (before its route)
     - no overflow
     - 3,757, 1,816, then 1,789 at 70% of the third pass
     - 
   * - ``compact_lp_eco`` and ``compact_lp_vt``, release 2.4, routed ECO, fifth run (every signal wire routed again),
       Vt pass, ``make signoff-compact-lp``
     - c79fbe2 (``--release`` at c6bc3b2)
     - routed, Vt pass (0 swaps), ``make lp-check`` passed, GDS, full sign-off with ``--record`` (PASS, 29 passed),
       own checks 12 of 12, views, picture; ``--release`` PASS, 30 passed
     - +32.66 (sign-off)
     - 0
     - +9.08 at FF (sign-off), both modes, no Vt swap
     - no overflow (global route of 959eb86)
     - 19,038 after pass 0, then 1,621, 738, 7, 1, 1, 0 in 50 min 33 s; routing and drc passed
     - 12,896 (sign-off cell area)

Records: ``trial_placement.rst``, ``clock_tree_and_route.rst``, ``first_full_pass.rst``, ``closure.rst``, ``release.rst``,
``eco_sticky_lanes.rst``, ``release_1_1.rst``, ``compact.rst``, ``release_2_0.rst``, ``compact_spare.rst``,
``release_2_1.rst``, ``marker_guard.rst``, ``compact_lp.rst``, ``relock.rst``. ``signoff.csv`` holds the
main figures of the last full sign-off run; ``signoff run --record`` writes it, and the ``record`` check compares each
later run with it.
