Kearsarge-RX integration notes
==============================

These notes are for the chip team that places Kearsarge-RX beside the optical front end, the FEC decoder and the AHB
fabric. The block is one flat hard macro with its own power grid, delivered as GDS, LEF, Liberty, a routed netlist,
SPEF and the SDC of both modes. ``make views`` builds them in ``build/views`` from the final database of the eco_vt
variant (the hold ECO, then threshold-voltage swaps on clock paths), the one sign-off judges. Nothing built is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``kearsarge_rx.gds``
   * - abstract, pins, M1 to M7 obstructions and the M8/M9 supply pins
     - ``kearsarge_rx.lef``
   * - timing at SS and FF, each written in a session of its own, with the SRAM-based arcs noted as estimates
     - ``kearsarge_rx_slow.lib``, ``kearsarge_rx_fast.lib``
   * - routed netlist, and with fill, tap and decap cells and supplies
     - ``kearsarge_rx.v``, ``kearsarge_rx_physical.v``
   * - parasitics (the kit has one set of extraction rules, so both files are the same)
     - ``kearsarge_rx_slow.spef``, ``kearsarge_rx_fast.spef``
   * - constraints of each mode, and copies with the port delays' reference pins resolved
     - ``kearsarge_rx_func.sdc``, ``kearsarge_rx_shift.sdc``, ``kearsarge_rx_func_resolved.sdc``,
       ``kearsarge_rx_shift_resolved.sdc``

The mode SDCs call the ``at_mean_arrival`` procedure of the sign-off installation, and the resolved copies name the
register clock pin that it chose instead, so they can be read without it.

Layout figures below come from the full sign-off run on the eco_vt variant of the closure run (flow of commit
5454a64), unless a line names another run; the README gives the block's sign-off status.

Outline and pins
----------------

The die is 198.828 um by 142.020 um, and the core lies 1.08 um inside it. Every signal pin sits on the die edge, as a
shape 0.096 um deep and 0.024 um wide: on M4 at the west and east edges, on M5 at the north and south edges. Positions
below are pin centres in um, y from the south edge for west and east pins and x from the west edge for north and south
pins. ``flow/pin_place.tcl`` places the pins from the outline and the coefficient SRAM, and ``scripts/pin_map.tcl``
lists them, with the supply pins, from a placed database::

   DB=build/flow/results/asap7/kearsarge_rx/eco_vt/6_final.odb openroad -no_init -exit scripts/pin_map.tcl

The west edge faces the front end. Each lane has 26 pins at a 0.48 um pitch, from south to north ``lane_data(k)[0]``
to ``[11]``, ``lane_clk(k)``, ``lane_data(k)[12]`` to ``[23]`` and ``lane_rst_n(k)``, with lane 0 northmost.

.. list-table:: West edge, M4, y (um)
   :header-rows: 1

   * - Lane
     - ``lane_data[0]``
     - ``lane_clk``
     - ``lane_data[23]``
     - ``lane_rst_n``
   * - 0
     - 118.524
     - 124.284
     - 130.044
     - 130.524
   * - 1
     - 83.004
     - 88.764
     - 94.524
     - 95.004
   * - 2
     - 47.484
     - 53.244
     - 59.004
     - 59.484
   * - 3
     - 12.012
     - 17.772
     - 23.532
     - 24.012

.. list-table:: North, east and south edges
   :header-rows: 1

   * - Edge and layer
     - Pins, in order
     - Position (um)
   * - north, M5, 0.336 um pitch
     - ``hresetn``, ``hsel``, ``hwrite``, ``hready``, ``htrans[0:1]``, ``hsize[0:2]``
     - x = 88.956 to 91.644
   * - north
     - ``haddr[0]`` to ``haddr[11]``
     - x = 91.980 to 95.676
   * - north
     - ``hwdata[0]`` to ``hwdata[31]``
     - x = 96.012 to 106.428
   * - north
     - ``hrdata[0]`` to ``hrdata[31]``, ``hreadyout``, ``hresp``
     - x = 106.764 to 117.852
   * - east, M4, 0.48 um pitch
     - ``dec_data[0]`` to ``dec_data[7]``, ``dec_valid``
     - y = 69.084 to 72.924
   * - south, M5
     - ``core_rst_n``
     - x = 24.876
   * - south
     - ``core_clk``, ``scan_en``, ``scan_mode``
     - x = 99.420, 100.428, 100.908
   * - south
     - ``hclk``
     - x = 103.548
   * - south
     - ``scan_in`` and ``scan_out``
     - see section Scan

Keep-outs and routing layers
----------------------------

The LEF from ``make views`` obstructs M1 to M7 over the whole outline apart from the pin shapes, since signals route
on M2 to M7 beside the grid's rails and straps. M8 and M9 hold nothing but the supply straps, which are pins, so the
chip may route its own M8 and M9 wires over the block between them, at the layers' spacing to the straps. The chip
reaches each signal pin from outside the outline on the pin's own layer.

Supplies
--------

The supply pins are the M8 and M9 straps of the block's grid, listed in the LEF as the shapes of ``VDD`` and ``VSS``.
M8 straps run east to west across the core and M9 straps south to north. The chip grid must connect to every M9 strap
of both nets, because sign-off computes the block's drop with ideal supplies on those straps. The upright straps
follow the SRAM columns (Kearsarge-RX specification, section Power grid). Positions are strap edges in um from the die's
south-west corner, from ``scripts/pin_map.tcl`` on the closure run's final layout.

.. list-table:: Supply straps
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First and last strap (um)
   * - ``VDD``
     - M8
     - 13
     - 1.6
     - 10.8
     - y = 7.480 and 137.080
   * - ``VSS``
     - M8
     - 13
     - 1.6
     - 10.8
     - y = 4.280 and 133.880
   * - ``VDD``
     - M9
     - 20
     - 1.6
     - 9.817
     - x = 7.035 and 193.558
   * - ``VSS``
     - M9
     - 20
     - 1.6
     - 9.817
     - x = 3.835 and 190.358

Clocks
------

All six clocks are asynchronous to each other. In scan shift every clock pin is driven at 100 MHz (section Scan).

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Uncertainty, setup / hold (ps)
     - Insertion at SS (ps)
     - Skew at SS (ps)
   * - ``lane_clk0`` to ``lane_clk3``
     - front end clock recovery
     - 500 MHz, within 200 ppm
     - 60 / 10
     - 130.7 to 135.0
     - 7.0 to 7.8
   * - ``core_clk``
     - modem PLL
     - 1.0625 GHz
     - 28 / 10
     - 296.9
     - 44.1
   * - ``hclk``
     - AHB fabric
     - 250 MHz
     - 120 / 10
     - 79.4 to 99.9
     - not measured

For ``core_clk`` and the lane clocks, insertion is the latest arrival at a register clock pin and skew the spread of
the arrivals, at SS with the 5% derate, from ``make clock-report`` on the eco_vt variant of the closure run (flow of
commit 5454a64). That report leaves out ``hclk``, whose figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the SS Liberty view that ``make views`` wrote from the same layout at commit af1e5a3
(61.5 to 79.8 ps at FF; for ``core_clk`` the views give 205.0 to 279.4 ps at SS and 135.2 to 193.4 ps at FF, without
the derate). The views are written without the SDC's driving cells, which write_timing_model would otherwise count
into every arc. The Liberty views
carry these arcs for every clock pin, and the chip's timing should take the insertion from them. The
uncertainties are the block's allowance for the jitter of each source.

The four lane clocks must be one transmit clock recovered four times: one mean frequency, within 200 ppm of 500 MHz,
and differences only in phase and wander. The lanes lock when their training markers arrive within 16 symbols (16 ns)
of each other, plus or minus 8 symbols about their midpoint. At that spread the earliest lane's 24-symbol deskew FIFO
peaks at 20 to 22 symbols, so the spread between lanes, at lock and with the wander after it, should stay within
16 ns. With a wider spread the outcome is free: the lanes may lock and hold, lock and then lose lock by an overflow
(``STICKY.overflow``), or not lock. Lanes at different mean
frequencies drift apart by 0.4 symbols per microsecond at 400 ppm and lose lock within tens of microseconds. A pause
of all four lane clocks longer than about 16 ns is also a loss of lock (``STICKY.dry``), and a shorter one is
absorbed.

``core_clk`` must not run faster than 1.0625 GHz, the signed-off frequency, and must stay above the lane symbol rate
(1 GBd plus 200 ppm), because the core takes one symbol of each lane per cycle. At 1.0625 GHz it idles one cycle in
17. ``hclk`` is 250 MHz, the only frequency that the constraints and the testbenches use.

Port timing
-----------

Each lane's data is source-synchronous with its lane clock and timed at the pins. A word must arrive between 100 ps
and 800 ps after the rising edge of its lane clock, both taken at the pins, so the chip routes each lane's clock and
its 24 data bits from the front end as one matched group, which the pin order keeps side by side.

The AHB inputs and outputs have 2.0 ns of external delay on ``hclk``, and ``dec_data`` and ``dec_valid`` 425 ps on
``core_clk``. These budgets count from the register clock pin nearest the mean arrival of the clock inside the block,
not from the clock pin. On the eco_vt variant of the closure run (flow of commit 5454a64) that mean arrival at SS is
108.8 ps for ``hclk`` and 253.4 ps for ``core_clk`` (sign-off's clock figures), so the chip's registers on these interfaces should see their
clock at about the same insertion. Port drivers are taken as ``BUFx2_ASAP7_75t_L`` (clocks ``BUFx4_ASAP7_75t_L``) and
output loads as 4 fF, 10 fF on the AHB outputs.

Resets
------

Each domain has its own active-low reset. ``core_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3`` are asynchronous and
pass a two-flop synchronizer into every domain that they clear. ``hresetn`` follows AHB. It is released just after
an ``hclk`` edge, timed as an hclk input with the 2.0 ns budget and used directly in the hclk domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Low for at least
     - What it does alone
   * - ``lane_rst_n(k)``
     - 32 ns, with ``lane_clk(k)`` and ``core_clk`` running
     - Flushes both sides of lane k's elastic buffer and its deskew FIFO. Every lane returns to search, without a
       sticky bit, and relocks on the next training marker. Configuration, coefficients and status are kept.
   * - ``core_rst_n``
     - 32 ns, with every clock running
     - Resets all core logic: every elastic buffer, the pipelines, the working configuration, the active and shadow
       sets (to the default set), the copy engine and the core status. A core-side AHB transfer that is waiting ends
       with ERROR, later ones get ERROR until the core is out of reset, and ``HSTATUS.core_reset_seen`` is set. The
       coefficient SRAM and the hclk copy of ``CONFIG`` and ``MARKER`` are kept.
   * - ``hresetn``
     - 32 ns, with ``hclk`` and ``core_clk`` running
     - Returns the hclk registers to their defaults and clears the hclk side of the handshake. The core runs on with
       its working copy, and a copy that has started finishes. An access that was in flight may or may not have taken
       effect.

The 32 ns cover 8 hclk cycles at 250 MHz, two cycles of every synchronizer that carries the reset, and the pipelines
and handshakes that it clears. The order in which the resets are released is free, but at power-up ``core_rst_n``
should be released no earlier than ``hresetn``, so that ``HSTATUS.core_reset_seen`` tells firmware to configure the
core.

No port takes a transfer while the logic behind it is in reset. Lane words are not written into a buffer whose write
side is in reset. From the first rising edge of ``hclk`` at which ``hresetn`` is low, ``hreadyout`` is high, ``hresp``
is low and no transfer is taken, and the first transfer after ``hresetn`` rises is taken normally. Inside the block, each asynchronous reset reaches the first
stage of every synchronizer that it feeds within 500 ps of its pin, and the constraints give these pins a zero input
delay.

Bring-up and recovery
---------------------

1. Release the resets and wait until ``HSTATUS.core_in_reset`` reads 0, then clear ``core_reset_seen``.
2. Write the kernel sets through the SRAM window, one 32-bit word at a time.
3. Write ``CONFIG`` and ``MARKER``, then ``APPLY``.
4. Write ``LOAD`` with the lane mask and water profile, and wait until ``STATUS.copy_busy`` is clear. The lanes of
   the mask then stay armed (``STATUS.switch_pending``) and switch at symbol 0 of the lock.
5. Start the training marker on all four lanes. ``STATUS.locked`` rises once every lane has seen it, within 16
   symbols of each other, and the first decision group leaves at the latency given in the specification, section
   Traceback.

After a core reset the core is back at its default configuration and kernel set, while the SRAM and the hclk copy of
the configuration are kept. Firmware waits until ``HSTATUS.core_in_reset`` reads 0, writes 1 to
``HSTATUS.core_reset_seen``, writes again any window word whose transfer ended with ERROR, writes ``APPLY`` and
repeats step 4. The control bench's ``core_reset`` run follows this sequence (Kearsarge-RX verification, section
Control bench).

After ``hresetn`` alone the core runs on, but the hclk copy of ``CONFIG`` and ``MARKER`` is back at its defaults.
Firmware writes both again with the values in use, so that a later ``APPLY`` does not send the defaults to the core.
After a lane reset or a loss of lock firmware need do nothing, since the lanes relock on the next training marker,
which the link must send again. A loss of lock sets ``STICKY.loss_of_lock`` with its cause, and from release 1.1
the lanes involved: ``overflow_lane`` (bits 7:4) names the lanes that overflowed and ``empty_lane`` (bits 11:8) the
lanes that the lock last waited for. A stopped or slow lane is the one in ``empty_lane``, and a fast lane the one in
``overflow_lane`` (the specification tables every case, section Loss-of-lock status). Firmware clears the register
by writing 1 to each bit it has read, 0xFFB for every field. A lane reset sets no sticky bit.

Scan
----

Scan is full, with 13 chains that never leave their clock domain. They are stitched by location after global
placement and again by clock leaf after the clock tree, their ports are buffered then, and the hold ECO keeps them.
Release 1.1 puts its 20 new flops into chains 8, 9 and 10, each between two flops of the clock leaf that the new flop
joins, and writes its own list, ``build/flow/results/asap7/kearsarge_rx/sticky_lanes_route/scan_chains.txt``. Release
1.0's list is ``build/flow/results/asap7/kearsarge_rx/base/scan_chains.txt``. The pins are on the south edge. The table
gives release 1.1; in release 1.0 chains 8, 9 and 10 held 1,305, 1,306 and 1,304 flops, and chains 9 and 10 delivered
their data true.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - At ``scan_out``
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - 211 each
     - 3.996, 6.012, 7.980, 9.996
     - 4.524, 6.492, 8.508, 10.524
     - inverted
   * - 4
     - ``hclk``
     - 142
     - 104.556
     - 105.036
     - true
   * - 5 to 7
     - ``core_clk``
     - 1,305 each
     - 9.420, 34.284, 59.148
     - 15.420, 40.284, 65.148
     - inverted
   * - 8
     - ``core_clk``
     - 1,311
     - 83.964
     - 89.964
     - inverted
   * - 9
     - ``core_clk``
     - 1,317
     - 108.828
     - 114.828
     - inverted
   * - 10
     - ``core_clk``
     - 1,307
     - 133.692
     - 139.692
     - inverted
   * - 11
     - ``core_clk``
     - 1,305
     - 158.556
     - 164.556
     - inverted
   * - 12
     - ``core_clk``
     - 1,301
     - 183.420
     - 189.420
     - inverted

The chains hold 11,442 flops (11,422 in release 1.0). The scan flop (``SDFH``) has only an inverted output, so a chain of odd length delivers
the complement of what was shifted in.

To shift, set ``scan_mode`` and ``scan_en`` to 1 and clock each domain through its own clock pin at up to 100 MHz.
``scan_en`` selects the scan input of every flop and enables every clock gate, and ``scan_mode`` holds every
synchronized reset inactive. A chain samples ``scan_in`` and changes ``scan_out`` on the rising edge of its clock, and
the shift SDC gives both 4 ns (40% of the 10 ns cycle) from the mean arrival of that clock, with a 0 ps minimum. In
functional mode both controls are 0. Only shift is constrained, so a capture cycle (``scan_en`` 0 with ``scan_mode``
1) is not timed, and the only scan simulation is the shift. The flow repairs hold in shift mode as well as in the
functional mode. Sign-off finds hold met in both modes at every corner (+3.65 ps at FF, the worst endpoint, on
release 1.0's layout, and +3.66 ps on the repaired ECO layout of release 1.1; run record ECO sticky_lanes, section
Sign-off).

The shift SDC holds ``scan_en`` at 1 by case analysis, and OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1. Read as delivered, it therefore leaves every register and SRAM behind a ``clock_gate``
unclocked, and its reports show only the ungated registers. On release 2.4's placed design that leaves 15,546
endpoints unconstrained, the scan inputs of 10,311 of its 11,649 registers among them. To time shift mode in
OpenSTA, read the shift SDC and then lift the case with ``unset_case_analysis [get_ports scan_en]``. Every register
is then clocked, no endpoint is left unconstrained, and both the scan and the functional input of each scan flop
are timed at the 10 ns shift period. The block's flow repairs hold in shift mode this way, and CI reads release 1.0's
placed design this way and fails on any unconstrained endpoint, unclocked register or loop in shift mode.

Power
-----

Sign-off takes power from the final netlist with extracted parasitics at SS (0.63 V, 100 C), with the activity of the
testbench's workload run at the signed-off periods. The parts below are from the ECO layout of the closure run before
the Vt swaps (flow of commit 1fbc1f5, 81.054 mW in all); on the eco_vt layout (flow of commit 5454a64) the total is
81.05 mW, and on the ECO layout of release 1.1 81.09 mW before the repair of its route (clock 9.12, sequential
9.12, combinational 16.94, SRAMs 45.92) and 81.09 mW after it (run record ECO sticky_lanes, section Sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Power at SS (mW)
   * - clock network
     - 9.1
   * - sequential cells
     - 9.1
   * - combinational cells
     - 16.9
   * - SRAMs (estimate)
     - 45.9
   * - total (estimate)
     - 81.1

The SRAM power is only what the typical-only SRAM views state plus the estimate that sign-off adds to each SRAM (2 mW
per 256x32, 3 mW for the 256x64), so the SRAM share and the total are estimates. Glitch power is left out, because the
activity comes from a simulation without cell delays.

.. list-table:: Static IR drop at SS
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Result
   * - ``VDD``
     - 0.83% (5.2 mV)
     - 3%
     - met
   * - ``VSS``
     - 1.12% (7.1 mV) at ``u_tb1/u_bank0``
     - 3%
     - met

The drop is computed at the workload's power, which includes the SRAM estimates, so it is an estimate too, and with
ideal supplies on the M9 straps of each net. The worst drops are at the SRAMs, each of which has a pair of M7 and M9
straps over it. The limit of 3% per rail belongs to this level
alone, because the drop of the chip grid up to the straps adds to it.

Release 2.0, derivative compact
-------------------------------

The derivative has the function, ports, clocks, modes and port timing of release 1.1, so the sections above hold for
it apart from its outline and what follows from it. ``make views-compact`` builds its views in ``build/views_compact``
from the final database of the compact_vt variant, with the same files as ``make views``, and checks that every pin of
its abstract keeps the edge, layer and place in the order along its edge of release 1.0's (``scripts/lef_pin_order.py``).
Figures below come from the sign-off run and the views of that layout (run record Derivative compact).

.. list-table:: What differs in the derivative's views
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Outline (um)
     - 198.828 x 142.020
     - 182.952 x 130.680
   * - West pins, M4, lane 3 ``lane_data[0]`` to lane 0 ``lane_rst_n`` (y, um)
     - 12.012 to 130.524
     - 10.572 to 120.588
   * - North pins, M5, ``hresetn`` to ``hresp`` (x, um)
     - 88.956 to 117.852
     - 73.068 to 101.964
   * - East pins, M4, ``dec_data[0]`` to ``dec_valid`` (y, um)
     - 69.084 to 72.924
     - 63.420 to 67.260
   * - South pins, M5, ``core_clk`` and ``hclk`` (x, um)
     - 99.420 and 103.548
     - 91.500 and 93.468
   * - M8 supply straps, ``VDD`` / ``VSS``, first and last (y, um)
     - 13 each, 7.480 to 137.080 / 4.280 to 133.880
     - 12 each, 7.480 to 126.280 / 4.280 to 123.080
   * - M9 supply straps, ``VDD`` / ``VSS``, first and last (x, um)
     - 20 each, 7.035 to 193.558 / 3.835 to 190.358
     - 18 each, 10.793 to 177.682 / 7.593 to 174.482
   * - Obstructions
     - M1 to M7 over the whole outline but the pin shapes
     - the same, over the smaller outline

Pin pitches and the order along each edge are those of release 1.1, so a chip-level route to the block keeps its
topology. On the south edge ``hclk`` and scan chain 4 sit 5.8 um east of the AHB bridge's centre, so that they stay
east of ``core_clk`` as in release 1.1, and ``scan_in[5]`` sits 0.6 um east of its own place, beside the lane chains.
The strap pitches are unchanged (10.8 um on M8, 9.817 um on M9) and the M9 pairs still stand over the SRAM columns,
which have moved with the narrower core.

.. list-table:: Sign-off figures of release 2.0 (SRAM-based figures are estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - Power at SS, workload run
     - 80.46 mW (estimate)
   * - Static IR drop at SS, ``VDD`` / ``VSS``
     - 0.83% (5.21 mV) / 1.06% (6.66 mV at ``u_tb1/u_bank0``) (estimates)
   * - core_clk mean arrival at SS, sign-off; insertion and skew, own check
     - 261.5 ps; 311.7 ps and 56.6 ps
   * - Worst setup / hold slack, both modes
     - +14.2 ps (SS) / +2.49 ps (FF)
   * - Clock-pin slew at TT
     - 36.3 ps

The Gray pointer buses keep their routed delays and spreads within the limits at both corners, bit by bit in
``runs/gray_buses_routed_compact.rst`` (worst 143.3 ps and 22.3 ps at SS). Hold at FF is 2.49 ps at the block alone. As for release 1.0, a flat chip-level analysis can read it a few
picoseconds worse, which the chip team should check with the views.

Release 2.1, spare cells
------------------------

Release 2.1 replaces release 2.0 as the database for tape-out of the compact die. It is release 2.0 with a fabric of
89 spare clusters, so that a fix after tape-out can be made in the metal layers alone. Its function, ports, pins,
pin order, outline, SRAM places, power grid, clocks, modes and port timing are those of release 2.0, so the section
above holds for it. ``make views-compact-spare`` builds its views in ``build/views_compact_spare`` from the final
database of the compact_spare_vt variant, checks the abstract's pins against release 1.1's by edge, layer and order
(``scripts/lef_pin_order.py``) and against release 2.0's by shape (``scripts/lef_pins_compare.py``). What differs
from release 2.0 in the views is the cell count, the netlist and the obstructions under the new cells, which the
abstract covers with the same M1 to M7 obstruction over the outline.

.. list-table:: The spare-cell fabric
   :header-rows: 1

   * - Item
     - Value
   * - Clusters
     - 89: 79 on a 16.2 um grid, one at each elastic buffer, two in the AHB bridge, four added where the grid
       leaves a cell farther than 16.2 um
   * - Cells of a cluster
     - 2 ``SDFHx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
       ``XNOR2x1``, 2 ``INVx2``, ``BUFx4``, ``BUFx2``, ``TIELOx1``, ``TIEHIx1``, all LVT
   * - Cells, flops, area
     - 1,602 cells, 178 flops, 203.7 um2
   * - Names
     - ``spare_<column>_<row>_<cell>_<n>``, the cluster's first site and lower row from the core's corner
   * - Largest distance from a standard cell to a cluster's centre
     - 16.200 um
   * - Spares in use
     - none (``tests/cases/spares_in_use_empty.txt``)

Spare gates have every input on the cluster's TIEHI or TIELO net and no net on their output, and they are
``dont_touch``. A later change takes a gate into use by cutting its inputs from the tie net in metal, wiring them to
its cone, and listing the gate in the spare check's in-use file. The setup cost of a spare 16.2 um from its net is up
to 27.3 ps at SS (Kearsarge-RX specification, section Spare cells), so the endpoints listed in the README as tighter
than that need new base layers for any change on their paths. Hold is kept at 5 ps or more in both modes at every
corner so that a metal-only change can spend it: sign-off reads +6.4 ps at FF in both modes.

The spare flops have D on the TIELO net, their clock on an ungated branch of their domain's tree and their scan
input and output in a chain of the same clock, so a flop taken into use is already in a chain. They add these sinks
and change the chain lengths. The chains keep their pins, and a chain of even length now delivers its data true
where it was inverted (column At ``scan_out``):

.. list-table:: Clock sinks and chains of release 2.1
   :header-rows: 1

   * - Clock
     - Spare flops
     - Chains and lengths
     - At ``scan_out``
   * - ``lane_clk0`` to ``lane_clk3``
     - 2 each
     - 0 to 3: 213 each (211 in release 2.0)
     - inverted, as before
   * - ``hclk``
     - 4
     - 4: 146 (142)
     - true, as before
   * - ``core_clk``
     - 166
     - 5 to 11: 1,328 each, 12: 1,326 (1,307 each)
     - true (inverted in release 2.0)

The chains hold 11,620 flops (11,442 in release 2.0), and the chain list is
``build/flow/results/asap7/kearsarge_rx/compact_spare_vt/scan_chains.txt``. The spare flops' clock pins cost
212.8 uW at SS (clock-pin internal power 173.6 uW, 82.1 fF of clock pins switched at 34.6 uW, leakage 4.5 uW) (an estimate from the Liberty tables, ``scripts/spare_power.tcl``), for the life of the part.

Release 2.2, metal-only ECO marker_guard
----------------------------------------

Release 2.2 replaces release 2.1 as the database for tape-out of the compact die. It is a metal-only revision of
release 2.1 that adds a guard to each lane's marker detector (Kearsarge-RX specification, section Metal-only ECO
marker_guard). The guard is made of the fabric's spare cells, so every cell keeps its master and place and only metal
and via layers change. The ports, pins, pin order, abstract, outline, base layers, SRAM places, power grid, clocks,
modes and port timing are those of release 2.1, so the sections above hold for it. ``make views-marker-guard`` builds
its views in ``build/views_marker_guard`` from the final database of the marker_guard variant, and checks that the
abstract's pins equal release 2.1's in name, direction, layer, shape, edge and order. What differs from release 2.1 in
the views is the netlist's connections, the parasitics and the timing that follows from them.

The guard takes 88 spares, 72 gates and 16 flops on ``core_clk``, from 11 clusters near the four lanes' match logic.
The hold repair takes any spare buffers that it needs from the same fabric, and the list of spares in use is
``build/flow/results/asap7/kearsarge_rx/marker_guard/spares_in_use.txt``. A later metal-only change uses what is
left, which the spare check of release 2.2 reports by type and clock. Release 2.2 is judged against release 2.1's
hold goal, 5 ps or more in both modes at every corner, so that such a change can spend it.

Firmware for release 2.2 may use any training marker. Up to release 2.1 a lane could match on fewer than 16 received
symbols after a core or lane reset, so the marker's first symbol should have a level other than 0 (Kearsarge-RX
interface, section Commands). From release 2.2 a lane matches only once it has popped 15 symbols since its last
reset, and the restriction is lifted. A marker whose first symbol is not level 0, the default among them, locks in
exactly the same symbol as in release 2.1, and the bring-up and recovery sequences are unchanged. Firmware that must
also run on release 2.1 or earlier keeps the restriction.

The guard's 16 flops are spare flops of release 2.1, four in each lane. Each keeps its clock, scan enable, scan input
and scan output, and only its D is wired anew, so the 13 chains keep the order, lengths and polarity at ``scan_out``
of release 2.1 (table Clock sinks and chains of release 2.1), and the clock tree is release 2.1's. The chain list is
a copy of release 2.1's, ``build/flow/results/asap7/kearsarge_rx/marker_guard/scan_chains.txt``.

The masks that change are found by the mask list step (``make mask-list``), which compares the GDS of releases 2.1 and
2.2 layer by layer and fails if any layer below M1 differs. The masks that differ from release 2.1 are listed below.

.. list-table:: Layers of release 2.2 against release 2.1 (``make mask-list``, working build, layout of commit 2c75181)
   :header-rows: 1

   * - Layers
     - GDS layer/datatype
     - Against release 2.1
   * - well, fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT (drawing and pins)
     - 1 to 18, 88, 97, 98
     - equal
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (drawing)
     - 19/0, 21/0, 20/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0, 70/0
     - differ: new masks
   * - pins and labels on M1, M2, M4, M5, M8 and M9; V7, M8, V8, M9 (drawing)
     - 75/0, 80/0, 85/0, 90/0 and their pin and label datatypes
     - equal
   * - BOUNDARY, DIEAREA
     - 100/0, 235/0
     - equal

The 13 drawn layers from M1 to M7 need new masks. Signals are routed from M2 up, and M1 changes where new wires reach
the cells' pins through V1. No mask below M1 and none above M7 changes, so the base layers, the M8 and M9 supply straps
and the pins are release 2.1's.

Release 2.3, power recovery compact_lp
--------------------------------------

Release 2.3 is a new mask set of the compact die, with every layer new. Its function is release 2.2's, and its ports,
pins, pin order, abstract, outline, SRAM places, power grid, clocks, modes and port timing are those of release 2.2,
so the sections above hold for it and release 2.3 drops into release 2.2's place. ``make views-compact-lp`` builds its
views in ``build/views_compact_lp`` from the final database of the compact_lp_vt variant, and checks that the
abstract's pins equal release 2.2's in name, direction, layer, shape, edge and order (233 pins equal, 0 order misses
on the working build, tree of commit c2383b5). The netlist, parasitics and timing views differ, as do the cell
count and the obstruction.

Each SRAM's clock is gated with its chip enable, with the test enable on ``scan_en``, so in scan shift every macro
is clocked as before. A macro's read port holds its last word on the cycles when it is not enabled, where earlier
releases' views returned unknown data. Firmware and the chip see no difference.

The power for the modem's budget, at SS (0.63 V, 100 C) on the testbench's workload run at the signed-off periods,
is given by part below. Sign-off's figure is 62.15 mW, against 81.02 mW for release 2.2.

.. list-table:: Power of release 2.3 at SS by part (sign-off, working build)
   :header-rows: 1

   * - Part
     - Release 2.2 (mW)
     - Release 2.3 (mW)
   * - SRAMs: clock pins, leakage and the other pins of the macro views, and the specification's 2 mW a 256x32 and
       3 mW for the 256x64 (estimate)
     - 45.92
     - 27.13
   * - standard cells: clock network, registers, logic, hold buffers and spares
     - 35.11
     - 35.02
   * - total (estimate)
     - 81.02
     - 62.15

The SRAM part is an estimate from the abstract, typical-only macro views, which charge 1.345 pJ on every clock edge.
The saving of release 2.3 is almost all in that part (the macros' clock pins fall from 25.7 to 6.9 mW), so with
compiled SRAMs the chip team should take the SRAM part from their own views. A compiled SRAM that gates its clock
internally would save less than is shown here. Static IR drop is 0.83% at this power, against the 3% limit of the
block's level.

Release 2.3 has a complete spare fabric of release 2.1's kind, 89 clusters with every cell free, and keeps release
2.1's margins for a later metal-only change: at least 5 ps of hold in both modes at every corner (+7.08 ps at
sign-off) and at least 27.3 ps of setup (+48.39 ps). The 13 chains hold 11,636 flops (chain list
``build/flow/results/asap7/kearsarge_rx/compact_lp_vt/scan_chains.txt``).

Release 2.4, relock mend
------------------------

Release 2.4 is a new mask set of the compact die that replaces release 2.3. Its function is release 2.3's except at a
return to search: every lane's deskew FIFO is emptied and the words waiting in its elastic buffer are dropped, so the
lanes relock on the next training marker that arrives within the window, however far apart they were locked before
(Kearsarge-RX specification, sections Deskew and lock and Relock mend). The ports, pins, pin order, abstract, outline,
SRAM places, power grid, clocks, modes, port timing, register map and SRAM clock gates are those of release 2.3, so
the sections above and release 2.3's section hold for it, and release 2.4 drops into the place of releases 2.0 to
2.3. ``make views-compact-lp`` builds its views in ``build/views_compact_lp`` from the final database of the
compact_lp_vt variant and checks that the abstract's pins equal release 2.0's in name, direction, layer, shape, edge
and order. The netlist, parasitics and timing views differ.

With release 2.3 and earlier, a marker sent soon after a loss of lock can fail to lock while the FIFOs drain, which
takes about 24 us at 1.001 GHz and 0.4 us at 1.0625 GHz. With release 2.4 the link may send it from about 20 ns after
the loss, and firmware still needs to do nothing.
