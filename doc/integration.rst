Kearsarge-RX integration notes
==============================

These notes are for the chip team that places Kearsarge-RX beside the optical front end, the FEC decoder and the AHB
fabric. The block is one flat hard macro with its own power grid, delivered as GDS, LEF, Liberty, a routed netlist,
SPEF and the SDC of both modes. ``make views`` gathers them in ``build/views``: the GDS, the abstract LEF, Liberty at
SS and FF (each written in a session of its own), the netlist and SPEF of the final layout, the two mode SDCs and the
SDC as the flow wrote it. The mode SDCs source the ``at_mean_arrival`` helper of the sign-off installation; the
written SDC carries the resolved reference pins instead.

Clocks
------

The four lane clocks come from the front end's clock recovery, one per laser channel. They are one transmit clock
recovered four times, so they must share one mean frequency, within 200 ppm of 500 MHz, and may differ only in phase
and wander. The elastic buffers and deskew FIFOs absorb that wander. Lanes at different mean frequencies drift apart by
0.4 symbols per microsecond at 400 ppm, overflow a deskew FIFO within tens of microseconds and lose lock. The core clock
comes from the modem PLL at 1.0625 GHz and ``hclk`` from the fabric at 250 MHz. All six clocks are asynchronous to each
other. In scan shift every clock pin is driven at 100 MHz.

Resets
------

``core_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3`` are asynchronous, active low, and must be held low for at least
32 ns while their clocks run, because every flop has a synchronous reset behind a two-flop synchronizer. ``hresetn``
follows AHB: it is asserted for at least 32 ns and released just after an ``hclk`` edge, and it is timed as an hclk
input. The order in which the resets are released is free, but at power-up ``core_rst_n`` should be released no
earlier than ``hresetn``, so that ``HSTATUS.core_reset_seen`` tells firmware to configure the core. Inside the
block, each asynchronous reset reaches the first stage of every synchronizer that it feeds within 500 ps of its pin;
the constraints take no input delay on these pins, since they have no clock of their own.

Bring-up sequence
-----------------

1. Release the resets and wait until ``HSTATUS.core_in_reset`` reads 0, then clear ``core_reset_seen``.
2. Write the kernel sets through the SRAM window, one 32-bit word at a time.
3. Write ``CONFIG`` and ``MARKER``, then ``APPLY``.
4. Write ``LOAD`` with the lane mask and water profile, and wait until ``STATUS.switch_pending`` is clear.
5. Start the training marker on all four lanes. ``STATUS.locked`` rises once every lane has seen it, within 8 symbols
   of each other, and the first decision group leaves about 200 symbols later.

After a core reset, ``HSTATUS.core_reset_seen`` is set and the core is back at its default configuration and kernel
set, so firmware repeats steps 2 to 4. A loss of lock sets ``STICKY.loss_of_lock``, and the block relocks by itself on
the next marker.

Ports and timing
----------------

The lane inputs sit on the west edge in lane order, lane 0 northmost, each lane clock in the middle of its bus. They
are timed at the pin, 800 ps max and 100 ps min after their own lane clock. The decisions leave on the east edge with
425 ps of output delay on ``core_clk``. AHB-Lite is on the north edge with 2.0 ns of input and output delay on
``hclk``, and ``core_clk`` and ``hclk`` enter at the south edge. Port drivers are taken as ``BUFx2_ASAP7_75t_L``
(clocks ``BUFx4_ASAP7_75t_L``) and output loads as 4 fF, 10 fF on the AHB outputs.

Power
-----

The block's supply pins are the straps of its M8/M9 mesh. The static IR-drop limit of 3% per rail belongs to this
level alone, because the drops of the chip grid and of the block add. The SRAM power used for the drop is an estimate
(2 mW per 256x32, 3 mW for the 256x64), since the SRAM views have no power data.
