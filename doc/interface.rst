Kearsarge-RX interface
======================

This document gives what is seen at the ports and registers of Kearsarge-RX, fully enough to verify the block from.
The datapath, its formats and its latencies are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock and budget
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     - west, each centred in its lane's bus
     - 500 MHz recovered clock
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 24
     - west, lane 0 northmost
     - 800 ps max, 100 ps min from its lane clock at the pin
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - west
     - asynchronous, active low
   * - ``hclk``
     - in
     - 1
     - south, below the AHB logic
     - 250 MHz
   * - ``hresetn``
     - in
     - 1
     - north
     - 2.0 ns on hclk, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - north
     - 2.0 ns on hclk
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - north
     - 2.0 ns on hclk, 10 fF
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous, active low
   * - ``dec_data``, ``dec_valid``
     - out
     - 8, 1
     - east, middle
     - 425 ps on core_clk
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - 40% of 10 ns in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - south
     - 40% of 10 ns in shift

``dec_data[2k+1:2k]`` is lane k's decision, the level index 0 to 3 (level 2j - 3). ``dec_valid`` is high for one
core cycle per bonded group. ``dec_data`` holds its last value while ``dec_valid`` is low, and both are zero after a
core reset.

A lane word is sampled on every rising edge of its lane clock unless the lane's write side is in reset. The elastic
buffer never drops a word silently: a lane that runs ahead of the core is reported as a loss of lock (see the
specification, section Loss of lock).

AHB-Lite transfers
------------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get a
zero-wait OKAY. Every register and the SRAM window take only word transfers: a transfer with ``hsize`` other than 2,
or with ``haddr[1:0]`` not zero, gets ERROR and has no effect. ERROR is the usual two-cycle response (``hreadyout``
low with ``hresp`` high, then both high). From the first rising edge of ``hclk`` at which ``hresetn`` is low,
``hreadyout`` is high, ``hresp`` is low and no transfer is taken until ``hresetn`` rises. Before that edge a waiting
transfer can still hold ``hreadyout`` low. The first transfer after ``hresetn`` rises is taken normally.

Registers marked *hclk* answer with no wait state. Those marked *core* cross to core_clk through the request
handshake: the slave holds ``hreadyout`` low until the core answers, which takes 3 to 6 wait states. Only window
and ``LOAD`` transfers can wait longer, while the copy engine runs, and then by at most the rest of the running copy.
Only one such request is in flight at a time. A core-side transfer gets ERROR, and has no effect, when the core is in
reset as the hclk side sees it (``HSTATUS.core_in_reset``). A core-side transfer that is already waiting when the core
reset is seen ends with its wait states followed by the two-cycle ERROR, and may or may not have taken effect.

The ERRORs that the hclk side gives have no wait state before the two-cycle response. They are a wrong size or
alignment, an unmapped address, a write to a read-only register and a core-side transfer while the core is in reset.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Contents
   * - 0x000 to 0x7FC
     - ``WINDOW``
     - core
     - RW
     - (SRAM)
     - coefficient SRAM, one 32-bit half-row per word
   * - 0x800
     - ``CONFIG``
     - hclk
     - RW
     - 0x0000_0400
     - bits 3:0 ``lms_enable`` (one per lane), bits 11:8 ``mu``; other bits read 0
   * - 0x804
     - ``MARKER``
     - hclk
     - RW
     - 0xD86C_2793
     - 16-symbol training marker, first symbol in bits 1:0
   * - 0x808
     - ``HSTATUS``
     - hclk
     - RO / W1C
     - see text
     - bit 0 ``core_in_reset`` (RO), bit 1 ``core_reset_seen`` (W1C)
   * - 0x80C
     - ``APPLY``
     - core
     - WO
     - 0
     - any write copies ``CONFIG`` and ``MARKER`` into the core's working copy
   * - 0x810
     - ``LOAD``
     - core
     - WO
     - 0
     - bits 3:0 lane mask, bits 7:4 profile, other bits ignored: starts a kernel-set copy
   * - 0x814
     - ``STATUS``
     - core
     - RO
     - 0
     - bit 0 ``locked``, bits 7:4 ``switch_pending`` (one per lane, from the take of its ``LOAD`` to its switch),
       bit 8 ``copy_busy``, bit 9 ``lms_pending``
   * - 0x818
     - ``STICKY``
     - core
     - W1C
     - 0
     - loss of lock by cause (bits 0, 1 and 3) and by lane (bits 11:4), see section Loss-of-lock status
   * - 0x81C
     - ``SYMBOL_COUNT``
     - core
     - RO
     - 0
     - number of advances since the last lock (held while unlocked); symbol c - 1 - s is then in stage s
   * - 0x820
     - ``LMS_SYMBOL``
     - core
     - RO
     - 0
     - the symbol at which the LMS enable mask and step size last took effect
   * - 0x830 to 0x83C
     - ``SWITCH_SYMBOL0`` to ``3``
     - core
     - RO
     - 0
     - the symbol at which lane k's active set last switched
   * - 0x900 to 0x9FC
     - ``COEF``
     - core
     - RO
     - default set
     - lane k's active coefficient i at 0x900 + 0x40 k + 4 i, sign-extended: taps 0 to 11, then v0, v1, h0, h1

Every other address gets ERROR, and so does a write to a read-only register. Reads of ``APPLY`` and ``LOAD`` return
zero with OKAY and do not reach the core, also while the core is in reset. Writes of zero bits to a W1C register leave
them alone.

``HSTATUS.core_in_reset`` is the core reset synchronized into hclk. ``core_reset_seen`` is set in every hclk cycle in
which ``core_in_reset`` is high, and cleared by writing 1 when the core is out of reset. ``hresetn`` clears
``core_reset_seen``, and it is set again only while ``core_in_reset`` is high. After ``hresetn`` it therefore
reads 1 if the core was in reset at any time since, which is always the case at power-up provided ``core_rst_n`` is
released no earlier than ``hresetn``.

Loss-of-lock status
-------------------

``STICKY`` records each loss of lock. The cause bits and ``overflow_lane`` are set from the state of the lanes in the
core cycle in which lock is lost. ``empty_lane`` gives the lanes that the lock last waited for, so that a slow lane is
named although its FIFO is seldom empty in the cycle of the loss (see the specification, section Loss-of-lock
status). It reads 0 only if lock was lost before the lock had waited for a symbol once. Every field that a loss sets
stays set until firmware writes 1 to it or the core is reset.

.. list-table:: ``STICKY`` (0x818), release 1.1
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``loss_of_lock``
     - W1C
     - 0
     - lock was lost
   * - 1
     - ``overflow``
     - W1C
     - 0
     - lock was lost because a lane's elastic buffer held a word that its deskew FIFO had no room for
   * - 2
     - reserved
     - RO
     - 0
     - reads 0
   * - 3
     - ``dry``
     - W1C
     - 0
     - lock was lost because a lane's deskew FIFO had been empty for more than 16 consecutive core cycles
   * - 7:4
     - ``overflow_lane``
     - W1C
     - 0
     - bit 4 + k is set when, in the cycle in which lock was lost, lane k's elastic buffer held a word that its deskew
       FIFO had no room for
   * - 11:8
     - ``empty_lane``
     - W1C
     - 0
     - bit 8 + k is set when lane k's deskew FIFO was empty in the latest core cycle of the lock without an advance
       (the lock waited for a symbol), up to and including the cycle in which lock was lost
   * - 31:12
     - reserved
     - RO
     - 0
     - reads 0

A loss sets ``loss_of_lock``, at least one of ``overflow`` and ``dry``, and the lane bits that apply. A later loss
adds its bits to those still set, so the lane bits of two losses can't be told apart unless firmware clears the
register in between. A restart in search, a lane reset and a core reset set no bit, and ``hresetn`` leaves the
register as it is. The specification (section Loss-of-lock status) tables what firmware reads for a stopped, slow or
fast lane and for a pause of every lane clock.

Release 1.1 added ``overflow_lane`` and ``empty_lane`` in bits 11:4, which were reserved and read 0 in release 1.0.
Bits 0, 1 and 3 are unchanged. Firmware written for release 1.0 that clears the register with 0xF leaves the lane bits
set, and must write 1 to bits 11:4 as well (0xFFB, or all ones) to clear them.

Coefficient SRAM
----------------

The SRAM has 256 rows of 64 bits. Row ``64 lane + 4 profile + word`` holds word 0 to 3 of lane's kernel set for
water profile 0 to 15. Within a row, coefficient ``4 word + i`` of the set lies in bits 16i+15:16i, so row word 0 holds
taps 0 to 3, word 1 taps 4 to 7, word 2 taps 8 to 11, and word 3 holds v0, v1, h0 and h1 in that order.

Window address ``a`` maps to row ``a[10:3]``, and ``a[2]`` selects the low (0, bits 31:0) or high (1, bits 63:32) half.
A window read returns that half. A window write is a read-modify-write of the 64-bit row, done in consecutive core
cycles, so each half can be written alone, in any order, and the other half keeps its value. The SRAM has no reset, and
a row reads as unknown until written.

Commands
--------

A write to ``APPLY`` sends the hclk copy of ``CONFIG`` and ``MARKER`` to the core. The marker detectors use the new
marker from the core cycle that the apply reaches, so an apply made during search, as in bring-up, counts for that
search. ``lms_enable`` and ``mu`` take effect at the next segment boundary of the LMS (see the specification, section
LMS), and ``STATUS.lms_pending`` is high until then.

Up to release 2.1 the detector's history of levels reads as level 0 after a core reset or a reset of the lane, so a
marker that begins with level-0 symbols could match before 16 symbols have arrived. In those releases the marker's
first symbol should have a level other than 0, as the default marker has. Release 2.2 lifts this restriction, and
firmware may apply any marker. In release 2.2 a lane matches only once it has popped 15 symbols since its last core or
lane reset, so every match compares 16 symbols that the lane has received, and the first match can come on the 16th
pop. A marker whose first symbol is not level 0 matches in exactly the same symbol as in release 2.1 (see the
specification, section Metal-only ECO marker_guard).

A write to ``LOAD`` starts a kernel-set copy of the given profile into each lane of the mask, in lane order. If the copy
engine is still busy with an earlier load, the transfer waits (``hreadyout`` low) until the engine takes it. When the
engine takes a load, the ``switch_pending`` bit of every lane of the mask is set, also for lanes whose copy waits its
turn, and each bit falls when that lane's switch takes place. Each lane switches at the
first symbol of the next traceback segment after its own copy completes, and ``SWITCH_SYMBOL(k)`` records that symbol.
A load of a lane whose switch is still pending cancels that switch before it writes the lane's shadow set, and the
lane is armed again only when all four words and the references of the new load are in place, so a mixed set is
never switched in. The copy engine cancels a lane's switch when it reaches that lane, so an older armed switch of a
later lane in the mask can still take place before then, and ``SWITCH_SYMBOL(k)`` records it. A copy takes about 36
core cycles a lane. A load with an empty mask does nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB window access and the copy engine at the SRAM port
     - The copy engine wins. The AHB transfer waits and then completes.
   * - Window write to a row that a running copy reads
     - Order is free per row: the copy takes the whole row as it was either before or after the write, never a mix.
   * - Two window writes to the two halves of one row
     - Both halves are kept, whatever their order.
   * - A load and LMS updates of the same lane
     - The load writes only the shadow set, so updates go on. At the switch the shadow set replaces the active one,
       an update in that advance is dropped, and later updates from errors of the old set are dropped by the set tag.
   * - A second load of a lane with a switch pending
     - The pending switch is cancelled and the new set switches in whole.
   * - Readback of a coefficient under adaptation
     - Returns the register as it was in the core cycle that read it. Order with the updates of that advance is free.
   * - Apply while a copy runs
     - Independent: the copy finishes and the new settings take effect at their own boundary.
   * - ``hresetn`` during a copy
     - The copy finishes and the switch takes place.
   * - ``core_rst_n`` during any core-side transfer
     - The transfer ends with ERROR (section AHB-Lite transfers).
   * - An event and a write of 1 to the same ``STICKY`` bit in one cycle
     - The bit stays set.
   * - ``hresetn`` after a core-side transfer has completed
     - The transfer is not repeated.

Reset values
------------

The default kernel set has tap 1 at 0x4000 (1.0), h0 at 0x1000 and every other coefficient at zero. It is the active
and shadow set of every lane after a core reset, so ``COEF`` reads it back until a switch.
