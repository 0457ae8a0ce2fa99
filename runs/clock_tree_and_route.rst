Clock tree and first route
==========================

This run took the placed design of commit 5ecf8dd through the clock tree, timing repair and global route, and started
detailed routing. It was stopped in the second detailed-route pass, so there is no final database, GDS or full
sign-off run yet. Figures are the flow's own timing: placement parasitics up to the tree, global-route parasitics
after it.

Clock tree
----------

The stock tree put ``core_clk`` at 407 ps mean insertion and 473 ps at the latest register. The tree builder pads
whole branches to match its estimate of each clock gate's delay and overshoots on small gates, so ``flow/cts.tcl``
now removes padding buffers with one load, and buffers each gate or free leaf whose registers see the clock early up
to the 75th-percentile arrival of its clock (305 BUFx4). Registers and gates are clustered in groups of 40 and 30.

.. list-table:: Arrival at the register clock pins, SS
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
   * - ``core_clk``
     - mean 340, 2nd to 98th percentile 325 to 374, latest 420
     - 126 (73 without 43 flops)
   * - ``lane_clk0`` to ``lane_clk3``
     - 142 to 170
     - 19 to 20
   * - ``hclk``
     - 155 to 158
     - 3

The 43 outlying flops sit on the two leaf nets that also carry all nine SRAM clock pins. Giving each SRAM a leaf
buffer of its own is the next fix. ``core_clk`` therefore still misses both limits (350 ps and 80 ps), and both stand
in the pending list.

Hold and scan
-------------

The first tree needed 7,036 hold buffers, 4,036 of them on scan shift paths. A hold margin of 15 ps on top of the
SDC's 10 ps took a buffer on 4,300 of the 11,400 shift steps, which sit 5 to 15 ps clear within one leaf. With a margin
of 5 ps and the chains stitched again after the tree, by clock gate and leaf, the count fell to 3,496 (405 on shift
paths, 791 on SRAM inputs, 2,300 on data paths), and hold is met at FF with +5.0 ps.

.. list-table:: By stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Utilization
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - global placement, ideal clocks
     - 55%
     - +96 / 0
     - n/a
   * - clock tree, after repair
     - 58%
     - -11.7 / -16
     - +3.2
   * - global route, after repair
     - 58.4%
     - -14.6 / -17.5
     - +5.0

Every setup miss is on ``core_rst_n`` into the lane and hclk reset synchronizers. That bound counts from the mean
``core_clk`` arrival of about 342 ps. Moving the pin to an eighth of the south edge brought lanes 0 and 1 within
2.5 ps but made the hclk synchronizer in the north worse (-14.6 ps). The worst register-to-register ``core_clk`` path
had +25.9 ps at the tree.

Route
-----

Global route had no overflow (review finding B2). M2 was 44% used, M3 28%, M4 17.5% and M5 to M7 under 3%, so the
upper layers are nearly empty. The first detailed-route pass took 28 minutes and ended with 26,392 violations, mostly
on M2 and M3 (end-of-line keep-out 7,650, shorts 2,329). A lower M2 capacity at global route should move wires up.

``scan_en`` is one unbuffered net of 11,775 pins. The timer skips it under case analysis, but at global route 11,818
pins were over the slew limit, by up to 615 ps, and the antenna checker stalled on it for over 20 minutes. It needs a
buffer tree built with its case analysis lifted.

Own checks on the global-route database
---------------------------------------

``make clock-report``, ``gray-report`` and ``vt-report`` on a copy of ``5_1_grt.odb``, with placement-estimated
wires (excerpts in ``clock_tree_global_route.txt`` and ``gray_buses_global_route.txt``):

.. code-block:: text

   core_clk_insertion_ps 425.4
   core_clk_skew_ps 131.3
   MISS: core_clk insertion 425.4 ps, limit 350
   MISS: core_clk skew 131.3 ps, limit 80
   lane_clk1_insertion_ps 169.8
   gray_ss_write2_delay_ps 145.5
   gray_ss_write2_spread_ps 22.8
   MISS: read0 bit 0 has 2 launch flops
   slvt_share_pct 15.70

These counts include the SRAM clock pins and the SDC's 5% derate, so they read higher than the flow's mean above.
The Gray report fails on lane 0's read pointer, where it finds two candidate launch flops in the fan-in of each
first stage. The same report found one on the first tree's database, and the cause is not yet known.

Not run
-------

The final stage, GDS, the full ``signoff run``, IR drop and the own checks on a routed, extracted design.
