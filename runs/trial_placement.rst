Trial placement
===============

The first full-size runs took the RTL through synthesis, floorplan, scan replacement, global placement and, once, the
clock tree. They fixed ``FFE_TAPS`` and the outline and showed the review's budget findings at placement.

Tap count and outline
---------------------

ORFS synthesis (hierarchical, LVT first with SLVT allowed) gave these counts:

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - Cells
     - Area with SRAMs (um2)
   * - 6
     - 82,744
     - 14,506
   * - 8
     - 86,078
     - 14,862
   * - 12
     - 98,520 (99,350 in the B5 run)
     - 16,514

Every count lies above the planned 52,000, so 6 is nearest and was chosen. A tap costs about 420 cells a lane, less
than the plan's 650, while the MLSE came out at about 8,000 cells a lane against 4,000 planned. The outline at 56%
and 1.4:1 is 198.8 by 142.0 um (``Floorplan: cells 11898.5 um2 (as scan flops), macros 3511.2 um2, core 27517.3 um2
at 56%``), which replaces the plan's 170 by 122 um (review finding B1).

The hresetn crossing
--------------------

The first clock-tree run at 6 taps met ``core_clk`` (+5.3 ps) and hold at FF (+14 ps), but the design WNS was
-1,702 ps on one path: ``hresetn`` into its core synchronizer. The pin carries the AHB input delay of 2.0 ns, and the
crossing is bounded by ``set_max_delay 500 -ignore_clock_latency``, so no constraint could pass it. The RTL now takes
the synchronizer's input from an hclk register that samples ``hresetn``. The core sees an hclk reset one hclk cycle
later, which the 32 ns minimum reset covers.

Placed timing after the fix
---------------------------

``scripts/timing_report.tcl`` on ``3_3_place_gp.odb`` of the CI trial (commit dfebb71), SS, ``func``, ideal clocks:

.. code-block:: text

   setup WNS slow 88.2 ps
   tns max 0.0
   add-compare-select: slack 160.5 ps
   u_mlse3/state_metric[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.44  728.92  160.52 (MET)
   traceback: slack 235.3 ps
   FFE adder tree: slack 153.4 ps
   FFE final add: slack 88.2 ps
   u_ffe1/sum_y[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  869.13  715.76  153.37 (MET)

The worst path is the stage-5 branch metric, fed from the FFE output. The add-compare-select loop in the
one-carry-chain form has 160 ps to spare (B3), and the registered SRAM read and pointer chain 235 ps (B4).

At 12 taps (B5) the same report gave WNS +19.0 ps, the adder tree and final add +103.3 ps and the add-compare-select
+122.5 ps, so the tree holds its latency over the whole range.

Floorplan checks
----------------

``make check-floorplan`` on the CI trial: utilization 56.01% (cells 11,895.5 um2, SRAMs 3,511.2 um2), aspect 1.400,
halos present, pins on their edges, the north pairs ``MY``/``R0`` and the south pairs ``R180``/``MX`` (B6), 13 chains
of 211 (lanes), 142 (hclk) and about 1,305 (core) flops, each in one domain. It fails on a settings file that routes
on M8, as it must. Global placement ended with an overflow of 0.194 and 4 overflowed tiles. Channel density and
global-route overflow (B2) wait for the global route.

What was not run
----------------

Global route, detailed route and the full sign-off were not part of these runs. The first clock tree had 414 ps of
``core_clk`` insertion against the 350 ps limit and 7,036 hold buffers, and the ``core_rst_n`` bound into the lane
synchronizers missed by 80 ps; those are the next work.
