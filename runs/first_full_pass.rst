First full pass to GDS and sign-off
===================================

This run took the design of commit 98e4e37 from synthesis through the clock tree, routing, the final stage and a
GDS, and ran ``signoff run signoff/kearsarge_rx.toml -j 8 --record`` on it with every check, then
``make own-signoff``. The hold ECO that followed is in the second part. Figures are sign-off's unless a line names
the flow or an own script. SRAM-based figures (power, IR drop, paths through the SRAMs) rest on typical-only SRAM
views and are estimates.

What changed since the first route
----------------------------------

- ``flow/scan.tcl``: when the chains are stitched again after the tree, only ``scan_out`` (and buffers that serve it
  alone) moves to the new last flop. Before, a buffer that repair had put on the old last flop's output moved with
  it, and lane 0's core reset came from an elastic-buffer word. ``make gray-report`` had reported this as "two
  launch flops" on lane 0's read pointer, and the trial crossings check as logic between the synchronizer stages.
- Constraints: the asynchronous reset inputs take their zero delay on the ideal clock, so the 500 ps bound counts
  from the pin and not from the mean ``core_clk`` arrival of about 340 ps.
- ``flow/resize_pre.tcl``: the placement repair runs with the case analysis on ``scan_en`` and ``scan_mode`` lifted
  and buffers their nets (907 buffers in 4 nets).
- ``flow/cts.tcl``: SLVT tree buffers; each SRAM clock pin on a leaf buffer of its own, balanced like a register
  branch; leaves whose worst clock pin is over 50 ps of slew at SS split in two (5 leaves).
- ``flow/grt_pre.tcl``: layer adjustments of 0.60, 0.45 and 0.30 on M2, M3 and M4 at global route only.
- ``flow/final_pre.tcl``: a net that keeps a port's name after the port moved is renamed before the netlist is
  written (``scan_out[0]`` and ``scan_out[4]``); written out, it joined the port and ``make scan-sim`` read X on
  chain 0 of the global-route database.

Flow
----

.. list-table:: By stage, from the flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 82,744 cells, 14,505.3 um2 with the SRAMs (3,439.9 um2 by Liberty)
   * - floorplan
     - die 198.828 x 142.020 um, 56.01% at the floorplan, aspect 1.400
   * - clock tree
     - 5 leaves split, 28 padding buffers removed, 336 balancing buffers; no setup miss; 1,303 hold buffers;
       utilization 58%
   * - global route
     - no overflow; M2 55.95%, M3 37.44%, M4 33.66%, M5 6.27%, M6 4.37%, M7 0.10% of the adjusted capacity;
       setup worst slack +21.2 ps, TNS 0; hold +4.8 ps; 177 hold buffers; utilization 59%
   * - detailed route
     - 18,462 violations after pass 0 (17 min), 1,732 after pass 1 (24 min), 802, 14, 4, 4, 0 after pass 6;
       1 h 06 min on 8 threads, 28.2 GB peak. The first route of commit 5ecf8dd had 26,392 after pass 0.
   * - final
     - setup worst slack +44.2 ps; the flow's own hold report (SPEF read once) showed -7.2 ps on ``scan_in[0]``

Sign-off verdict
----------------

``SIGNOFF FAIL kearsarge_rx (not signed off): 25 passed; failed: ir, slack, electrical``. The tool's lines for the
failed checks:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 148 s
           fail slew/func/FF: 21 pins over; worst u_mlse2/_10426_/B 0.3354 ns (at most 0.32)
           fail slew/shift/FF: 21 pins over; worst u_mlse2/_10426_/B 0.3354 ns (at most 0.32)
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], scan_in[4],
                scan_out[0], scan_out[10], scan_out[11] and 10 more
   FAIL  slack        30 of 36 items passed, 151 s
           fail hold/func/SS: -0.006421 ns (at least 0), scan_in[0] to u_eb0/word_slot[6].data[0]$_DFF_P_/SI;
                1 of 23586 endpoints miss
           fail hold/func/FF: -0.007084 ns (at least 0), scan_in[0] to u_eb0/word_slot[6].data[0]$_DFF_P_/SI;
                15 of 23586 endpoints miss, by 0.03135 ns in all
           fail hold/shift/FF: -0.007084 ns, same path; 18 of 23548 endpoints miss, by 0.03419 ns in all
   FAIL  ir           1 of 2 items passed, 683 s
           fail drop/VDD: 4.9562 % (at most 3), 31.2 mV at u_tb1/u_bank1/u_ram (193.558, 120.096)
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

Passed: lock, design, bench (8,000 Mb/s), coverage (lines 99.4%, branches 97.0% by the main bench alone), mutants,
gatesim (22 runs on both netlists), size (82,735 cells), equiv, rtl (5 of 34,822 points on random cycles), structure
(``htrans[0]`` listed as unread), crossings, placement, macros, grid, routing, lvs, drc (29,625 markers in 17 rules
that stock blocks break too, not judged), power (79.9 mW at SS), corners, parasitics, clocks, sdc, constrained,
exceptions, goals. Not applicable: frozen, antenna (no rules in the kit), rebuilt, levels, faults, record (first
figures written to ``runs/signoff.csv``).

With the three failed checks listed in ``signoff/pending``, the same run on commit 98e4e37's layout, with the
configuration and pending list of the commit that adds this record, ended:

.. code-block:: text

   OPEN  electrical   10 of 13 items passed, 641 s
   OPEN  slack        30 of 36 items passed, 646 s
   OPEN  ir           1 of 2 items passed, 1138 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN kearsarge_rx (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

Worst paths by class
--------------------

.. list-table:: Sign-off, func
   :header-rows: 1

   * - Class
     - Corner
     - Slack (ps)
     - Path
   * - core_clk register to register, setup
     - SS
     - +44.2
     - ``u_ahb/access_address[0]`` to ``u_ahb/response_data[7]``
   * - crossings (500 ps bound)
     - SS
     - +202.7
     - ``u_eb0/word_slot[0].data[4]`` to ``u_deskew0/word_slot[1].data[4]``
   * - decision outputs, setup
     - SS
     - +364.7
     - ``u_dec/dec_data[6]`` to ``dec_data[6]``
   * - AHB inputs, setup
     - SS
     - +1,522.4
     - ``haddr[9]`` to ``u_ahb/request_address[4]``
   * - scan input, hold
     - FF
     - -7.1
     - ``scan_in[0]`` to ``u_eb0/word_slot[6].data[0]/SI``
   * - core_clk register to register, hold
     - FF
     - -3.1
     - ``u_deskew0/sym_odd[5]`` to ``u_ffe0/delay_line[5]``
   * - AHB inputs, hold
     - FF
     - +4.9
     - ``hwdata[4]`` to ``u_ahb/config_marker[4]``

Own checks
----------

``make own-signoff`` on the final database with the flow's extracted SPEF: 6 passed, 0 failed.

.. code-block:: text

   core_clk_insertion_ps 294.5
   core_clk_skew_ps 51.2
   lane_clk1_insertion_ps 135.9
   lane_clk0_skew_ps 7.9
   gray_ss_delay_max_ps 147.9
   gray_ss_spread_max_ps 26.5
   gray_ff_delay_max_ps 78.7
   gray_ff_spread_max_ps 14.0
   slvt_share_pct 17.93
   utilization_pct 58.30
   SCAN PASS
   FOURSTATE PASS
   check_floorplan: all targets met

The own checks' failing cases (``make own-checks-bad``) were run on the global-route database of this run and each
failed on its bad input as it must.

Diagnosis of the misses
-----------------------

- Hold: the flow repairs hold at global route with estimated wires; with the routed wires, 15 to 18 fast-corner
  endpoints fall a few picoseconds short, mostly scan inputs and shift steps, and two ``core_clk`` data paths. This
  calls for an ECO on the routed database.
- Port buffers: the scan ports meet their first and last flops directly, since the chains are stitched after the
  placement repair that buffers ports.
- Slew at FF: one net in ``u_mlse2`` has 318 ps of slew at SS (limit 320) and 335 ps at FF, where the limit is also
  320 ps; the flow's slow-corner repair left it.
- IR drop: the worst drops are at the SRAMs of the east column (``u_tb1/u_bank1`` 31.2 mV, ``u_tb3/u_bank1``
  29.7 mV), while standard cells in the west half drop at most 6.2 mV. The easternmost M9 VDD strap stands at
  x = 181 um, and these SRAMs (x = 193.6 um) are fed sideways over the M8 straps at a 21.6 um pitch. The grid needs
  straps over the east SRAM column, or a finer M8/M9 pitch, which changes the floorplan stage.

Hold ECO
--------

``flow/eco_hold.tcl`` (``make eco``) reads the final database with the flow's extracted SPEF at both corners,
buffers the switching ports that meet logic directly, repairs slew and then hold with only new and resized cells free
to move, and routes again. Its first run, on this database:

.. code-block:: text

   worst slack min -5.52
   worst slack max 44.24
   ECO: 16 port buffers
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 69 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   ECO: 85 cells added or resized (0 resized), 168 nets to route again

With only those 168 nets' wires removed, the detailed router still worked over the whole die: 1,934 violations after
pass 0 (18 min), 1,711 after pass 1 (10 min), and in pass 2 it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ffe1/active_weight\[49\]$_SDFF_PP0_/SE does not have access point

That pin is on the ``scan_en`` tree, which the ECO did not touch. The script now removes every signal wire after the
incremental global route and routes the whole design again from its guides, as the first route did. That second run
converged: 18,508 violations after pass 0, then 1,466, 725, 10, 1, 1 and 0 after pass 6, about 72 minutes for the
whole ECO on 8 threads. The flow's final report on the ECO variant gave +50.2 ps of setup.

Sign-off on the ECO variant
---------------------------

``signoff run signoff/kearsarge_rx.toml -j 8 --record`` on the ECO variant, with the pending list of the base run:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 212 s
           fail pending/slew/*: nothing fails under the pending row kearsarge_rx:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row kearsarge_rx:electrical:port_buffers: remove the row
   OPEN  slack        35 of 36 items passed, 215 s
           fail hold/shift/FF: -0.001483 ns (at least 0), lane_data3[0] to u_eb3/word_slot[6].data[0]$_DFF_P_/D;
                7 of 23548 endpoints miss, by 0.003582 ns in all
   FAIL  clocks       38 of 40 items passed, 578 s
           fail slew/func/TT: 61.552 ps (at most 60), u_ffe1/line_q1[3]$_SDFF_PP0_/CLK; 7 of 11422 pins over
           fail slew/shift/TT: 61.552 ps (at most 60), u_ffe1/line_q1[3]$_SDFF_PP0_/CLK; 7 of 11422 pins over
   OPEN  ir           1 of 2 items passed, 920 s
           fail drop/VDD: 4.9562 % (at most 3), 31.2 mV at u_tb1/u_bank1/u_ram (193.558, 120.096)
   SIGNOFF FAIL kearsarge_rx (not signed off): 24 passed; failed: clocks, electrical; open: ir, slack

The ECO cleared the slew and port-buffer items and every functional-mode hold miss; setup rose to +50.2 ps. Two misses
remain and one is new:

- Hold in shift mode at FF, -1.5 ps on 7 lane data inputs into the elastic buffers' D pins. The shift SDC gives the
  lane inputs a minimum delay of 0 ps, the functional one 100 ps, and both the flow and the ECO repair hold in the
  functional mode only.
- Clock-pin slew at TT, 61.6 ps on 7 pins of one leaf in ``u_ffe1`` (limit 60 ps). The base layout passed this check;
  routing every wire again gave that leaf a longer route. The tree splits leaves over 50 ps at SS with placement
  wires, which leaves too little margin here.
- IR drop as in the base run.

The pending list now holds these three (``ir``, ``slack:hold/shift/FF``, ``clocks:slew/*``) and no longer the two
electrical rows. ``signoff run --only electrical,clocks,slack`` with it gave
``PASS electrical 13 of 13``, ``OPEN slack 35 of 36``, ``OPEN clocks 38 of 40``. With the ``ir`` row as before, a whole
run on the ECO variant would end SIGNOFF OPEN; that whole run has not been made.

``make own-signoff`` on the ECO variant with its extracted SPEF (the floorplan check run directly, since the same
placement is its input): core_clk insertion 295.9 ps and skew 52.4 ps; lane clocks 130.2 to 136.3 ps and 6.3 to
8.2 ps; Gray buses at most 147.8 / 26.8 ps at SS and 78.7 / 14.2 ps at FF; SLVT 17.91%; utilization 58.33%; scan
shift and four-state passed; floorplan targets met.
