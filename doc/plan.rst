Kearsarge-RX specification
==========================

Kearsarge-RX is the receive equalizer and detector of the subsea laser modem. It takes four PAM4 lanes from the optical
front end, equalizes each lane with a fractionally spaced feedforward equalizer (FFE) and two second-order Volterra
terms, and detects the symbols with a four-state maximum-likelihood sequence estimator (MLSE). A shared decision-directed
LMS engine adapts the equalizers. Firmware keeps kernel sets in a coefficient SRAM over AHB-Lite and copies them into the
lanes. The four lanes leave bonded, one 2-bit symbol per lane, as an 8-bit group with a valid.

This document is the specification that the RTL, the reference model (``model/kearsarge_model.py``) and the testbench
are built from. It describes release 1.1, which differs from release 1.0 only in the loss-of-lock status (section
Changes in release 1.1). Releases 2.0 and 2.1 carry that function in a smaller die (sections Derivative compact and
Spare cells), release 2.2 changes only when a lane's marker detector may match (section Metal-only ECO
marker_guard), release 2.3 gates each SRAM's clock (section Power recovery compact_lp), and release 2.4 empties the
deskew queues at every return to search (section Relock mend). The register map and the behaviour seen at the ports are in the interface document. Sizes and margins
are derived in the sections from Sizing to Throughput.

Data flow
---------

Each lane delivers a 24-bit word on every rising edge of its own recovered clock (500 MHz). A word holds four 6-bit
two's-complement samples at T/2, the oldest in bits 5:0. Two samples make a symbol, so a word carries two symbols and a
lane carries 1 GBd. The core runs at 1.0625 GHz and takes one symbol per lane on every cycle in which all four lanes
have one. That cycle is called an *advance*. In steady state 1/1.0625 = 94.1% of the core cycles are advances.

.. code-block:: text

   lane_data(k) -> lane_eb -> lane_deskew -> lane_ffe -> lane_mlse -> lane_traceback -> dec_out -> dec_data
                   (lane_clk)   (core_clk)      ^    |                     ^   two 256x32 banks
                                                |    +---- lms_engine <----+ error
                                           coef_ctrl <--> 256x64 coefficient SRAM <--> ahb_regs <--> AHB (hclk)

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Copies
     - Function
   * - ``lane_eb``
     - lane_clk(k), core_clk
     - 4
     - 8-word elastic buffer with 4-bit Gray pointers, written in the lane domain
   * - ``lane_deskew``
     - core_clk
     - 4
     - word to symbol split, 24-symbol deskew FIFO, marker detector
   * - ``deskew_ctrl``
     - core_clk
     - 1
     - search and lock, loss of lock, symbol count, ``advance``
   * - ``lane_ffe``
     - core_clk
     - 4
     - delay line, FFE products, adder tree, active and shadow coefficient sets
   * - ``lane_mlse``
     - core_clk
     - 4
     - references, branch metrics, add-compare-select, best state, error
   * - ``lane_traceback``
     - core_clk
     - 4
     - survivor packing, two 256x32 banks, traceback, reversal buffer
   * - ``lms_engine``
     - core_clk
     - 1
     - update terms for one lane per advance
   * - ``coef_ctrl``
     - core_clk
     - 1
     - 256x64 coefficient SRAM, kernel-set copy, SRAM arbitration, core status
   * - ``ahb_regs``
     - hclk, core_clk
     - 1
     - AHB-Lite slave, hclk registers, request handshake, core working copy of the configuration
   * - ``dec_out``
     - core_clk
     - 1
     - bonding of the four lanes, output registers

SRAMs, clock gates and synchronizers sit behind the wrappers ``tb_bank``, ``coef_ram``, ``clock_gate``, ``sync_2ff``
and ``reset_sync``.

Symbols and samples
-------------------

Samples of a lane are numbered from the start of a lock. Symbol *n* is the sample pair (s[2n], s[2n+1]), with s[2n]
the older. Symbol 0 is the first symbol after the training marker. Samples before s[0] read as zero in every
computation of this lock.

The marker detector slices the first sample of each symbol into a level, ``level = {~s[2n][5], s[2n][4]}``, which is 0
below -16, 1 from -16 to -1, 2 from 0 to 15 and 3 from 16 up. The marker is 16 symbols long and is held in the 32-bit
``MARKER`` field, with the level of its first symbol in bits 1:0.

Deskew and lock
---------------

The elastic buffer is read whenever it holds a word and the lane's deskew FIFO has room for two symbols. The FIFO
holds 24 symbols.

In *search*, every lane pops its FIFO on every cycle that it holds a symbol and compares the levels of its last 16
popped symbols with the marker. From release 2.2 a lane matches only once its history holds 15 symbols popped since it
was last reset, so the first match can come on the 16th pop (section Metal-only ECO marker_guard). A lane that matches
stops popping, so the symbol after the marker waits at the head of its FIFO. When all four lanes have matched, the block
is *locked* and the next cycle can be the first advance. If a lane that has matched runs out of room (its elastic buffer
holds a word that its FIFO can't take) before the others match, every lane returns to search and drops its match. Lanes
whose markers arrive within 16 symbols of each other (plus or minus 8 symbols about their midpoint) lock. Those 16
symbols, plus the arrival of words two symbols at a time, fit in 24. With a wider spread the outcome is free: the lanes
may lock and hold, lock and then lose lock by an overflow, or not lock.

Every return to search (a loss of lock, a restart and the start of a lane reset) raises ``flush`` for a cycle. It
empties every lane's FIFO, and each lane then reads and drops the words in its elastic buffer until the buffer shows
none. The core reads a word a cycle while a lane writes one every 2 ns, so the buffer's eight words are gone in about
ten core cycles, and a marker that starts within about 20 ns of the return may be dropped. From then on each lane holds no more than in the
first search after reset, so it sees its next marker with the same delay, however far ahead it had waited and whatever
its elastic buffer held. The window above therefore holds for every lock. Releases up to 2.3 keep the queued symbols
(section Relock mend).

While locked, ``advance`` is high in a cycle exactly when all four FIFOs hold a symbol. ``advance`` is a register, so
that it can enable the clock gates of the lane pipelines: it is computed one cycle ahead from the FIFO counts. Each
advance pops one symbol from every lane and moves every pipeline register from the deskew output to the survivor
write and through the LMS engine by one stage. Latencies below are therefore counted in advances.

Loss of lock
------------

Lock is lost, and every lane returns to search, when either of these events occurs while locked:

.. list-table:: Events that end a lock
   :header-rows: 1

   * - Event
     - Cause bit
   * - a lane's elastic buffer holds a word that its FIFO has no room for
     - ``STICKY.overflow``
   * - a lane's FIFO stays empty for more than 16 consecutive core cycles
     - ``STICKY.dry``

Both can occur in the same cycle. An elastic buffer can't fill while locked, because the core reads it whenever the
FIFO has room, so a lane that runs ahead overflows its FIFO first and that is the event reported. With the markers 16
symbols apart, the earliest lane's FIFO peaks at 20 to 22 of its 24 symbols while locked. In normal traffic the latest
lane's FIFO is empty for one cycle in about 17 and never for more than 4 cycles in a row, because its words arrive
every 2.125 core cycles. A pause of all four lane clocks longer than about 16 ns is therefore a loss of lock, and a
shorter one is absorbed.

A lane reset or a core reset also returns every lane to search, without setting a sticky bit. On a return to search
the lane pipelines and the LMS engine drop their contents (the valid flags clear), and ``dec_valid`` stays low until
the first decision of the next lock. The deskew FIFOs and elastic buffers are emptied as described in section Deskew
and lock, so the lanes relock on the next training marker that arrives within the window, however full their FIFOs
were at the loss.

The four lane clocks are one transmit clock recovered four times, so they share one mean frequency (within 200 ppm of
nominal) and differ only in phase and wander. Lanes at different mean frequencies overflow a FIFO and lose lock.

Loss-of-lock status
-------------------

``STICKY`` tells firmware how lock was lost and, from release 1.1, which lanes were involved. The fields are set at a
loss of lock and stay set until firmware writes 1 to them or the core is reset. Access and reset are given in the
interface document.

.. list-table:: ``STICKY`` in release 1.1
   :header-rows: 1

   * - Bits
     - Field
     - Set at a loss of lock
   * - 0
     - ``loss_of_lock``
     - always
   * - 1
     - ``overflow``
     - if any lane's elastic buffer holds a word that its FIFO has no room for
   * - 3
     - ``dry``
     - if any lane's FIFO has been empty for more than 16 consecutive core cycles
   * - 7:4
     - ``overflow_lane``
     - bit 4 + k, if lane k's elastic buffer holds a word that its FIFO has no room for
   * - 11:8
     - ``empty_lane``
     - bit 8 + k, if lane k's FIFO was empty in the latest locked cycle in which ``advance`` was low, up to and
       including the cycle of the loss

Bit 2 and bits 31:12 read 0. A restart in search, a lane reset and a core reset set no field, since the fields are set
only by the two events above while locked. The fields of a later loss are added to those still held, so firmware that
wants the lanes of each loss reads and clears ``STICKY`` after each one.

The cause bits and ``overflow_lane`` describe the cycle of the loss itself. ``empty_lane`` looks back to the latest
cycle in which the lock waited for a symbol, and so names the lanes that the lock last waited for. We don't take the
lanes that are empty in the cycle of the loss, because a slow lane would seldom be among them. Its words still arrive,
only late, so its FIFO runs empty just in the odd cycle in which ``advance`` waits for it, and the overflow that ends
the lock rarely falls in one of those cycles. To keep the lanes, ``deskew_ctrl`` holds a 4-bit register (``starved``)
that is cleared while not locked and takes the FIFO empty flags in each locked cycle in which ``advance`` is low. At a
loss, ``empty_lane`` is taken from the empty flags of that cycle if ``advance`` is low in it, and from ``starved``
otherwise. A locked cycle with ``advance`` low always has at least one empty FIFO, so ``empty_lane`` reads 0 only when
lock is lost before the lock has waited once.

The cause bits say how the lock ended, and the lane at fault is not always the one that overflowed. The table gives
what firmware reads for the faults that a link can have, with the lanes locked up to 16 symbols apart.

.. list-table:: What firmware reads for each fault
   :header-rows: 1

   * - Fault
     - Cause bits
     - ``overflow_lane``
     - ``empty_lane``
   * - one lane stopped, lanes locked far apart (up to 16 symbols)
     - ``overflow``
     - the lane that ran furthest ahead
     - the stopped lane
   * - one lane stopped, lanes locked a few symbols apart
     - ``dry``, with ``overflow`` if both fall in the same cycle
     - none, or the lane that ran furthest ahead if ``overflow`` is set
     - the stopped lane
   * - one lane slow (2% slow, for example)
     - ``overflow``
     - the lane that ran furthest ahead
     - the slow lane, which is the lane that the lock last waited for
   * - one lane fast (2% fast, for example)
     - ``overflow``
     - the fast lane
     - the lane that the lock last waited for, normally the latest lane of normal traffic
   * - all four lane clocks paused for more than about 16 ns
     - ``dry``
     - none
     - the lanes whose FIFO had run out when the lock waited, normally the latest lane alone

With the lanes locked far apart, a stopped lane reads as an overflow rather than dry. Its FIFO runs out, ``advance``
stops, and every other lane goes on filling its FIFO by two symbols every 2.125 core cycles. With the lanes 16 symbols
apart, the earliest lane is already at 20 to 22 of its 24 symbols and overflows within about six cycles, long before
the stopped lane's FIFO has been empty for 17 cycles. The lane in ``overflow_lane`` is then a healthy one, and the
lane at fault is the one in ``empty_lane``. In those 17 cycles the fullest lane takes in about 16 symbols, so it
overflows first only if it holds about 8 symbols or more when ``advance`` stops. With the lanes locked closer together
the loss reads dry, and near that point both bits can be set in one cycle. Either way the lock waits for the stopped
lane from the cycle in which its FIFO runs out, so ``empty_lane`` names it.

A slow lane also ends the lock by an overflow of the lane that has gained most on it. The lock waits for the slow lane
each time its FIFO runs out, so ``empty_lane`` names the slow lane, although the overflow itself seldom falls in such a
cycle.

A fast lane overflows its own FIFO and is named in ``overflow_lane``. The other lanes run as in normal traffic, in
which the latest lane's FIFO runs empty about one cycle in 17, and ``empty_lane`` normally names that lane. It only
shows which lane the lock waited for last and is not a fault indication by itself. The readings of a slow lane and of
a fast one therefore look alike, with one lane in each field, and ``STICKY`` alone can't tell whether the lane in
``empty_lane`` is slow or the lane in ``overflow_lane`` is fast.

When all four lane clocks pause, ``advance`` stops as soon as the latest lane's FIFO runs out, and the other lanes keep
the symbols of their lead. After 17 empty cycles the loss reads dry. The lock waits in each of those cycles, so
``empty_lane`` names the lanes whose FIFO had run out by the cycle of the loss, which is normally the latest lane
alone.

Pipeline
--------

Symbol *n* of a lane is loaded into stage 0 by advance a(n) and into stage *s* by advance a(n)+s. A register that a
stage reads is seen as it was before that advance. ``T`` is the parameter ``FFE_TAPS`` (6 to 12, 6 by default and in
every release). The first symbol of a lock carries a ``first`` flag down the pipeline.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Name
     - Unit
     - Holds for symbol n
   * - 0
     - SYM
     - lane_deskew
     - s[2n], s[2n+1], valid, first
   * - 1
     - LINE
     - lane_ffe
     - delay line x[i] = s[2n+1-i] for i = 0 to T+15; q0 = (s[2n] * s[2n]) >>> 4 and q1 = (s[2n] * s[2n-1]) >>> 4
   * - 2
     - PROD
     - lane_ffe
     - p[i] = x[i] * c[i] for i < T; pv0 = q0 * v0; pv1 = q1 * v1; set tag
   * - 3
     - TREE
     - lane_ffe
     - the T+2 products reduced to a carry-save pair
   * - 4
     - SUM
     - lane_ffe
     - y = sat10((sum + 16) >>> 5)
   * - 5
     - BM
     - lane_mlse
     - 16 branch metrics, each as a carry-save pair
   * - 6
     - DIFF
     - lane_mlse
     - branch metrics and their pairwise differences per next state
   * - 7
     - ACS
     - lane_mlse
     - state metrics and survivor pointers
   * - 8
     - BEST
     - lane_mlse
     - best state b, its predecessor p, y
   * - 9
     - ERR
     - lane_mlse
     - LMS error e6
   * - 10
     - E1
     - lms_engine
     - e6, x[16] to x[T+15], q0 and q1 of the served lane
   * - 11
     - E2
     - lms_engine
     - update terms

Stage 12 is the coefficient write in the served lane. The survivor pointers of stage 7 go to the traceback
(section Traceback), and the best state of stage 8 marks where each traceback job starts.

When the first symbol of a lock is loaded into stage 1, the delay line positions 2 and up are cleared, so samples
before s[0] read as zero. When it reaches stage 7, the previous state metrics are taken as zero.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), and
``satN`` clamps to the N-bit signed range.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Bits
     - Definition
   * - sample s
     - 6
     - integer, -32 to 31
   * - coefficient register (tap, v0, v1, h0, h1)
     - 16
     - signed; a tap of 1.0 is 0x4000
   * - multiplier coefficient c, v
     - 10
     - bits 15:6 of the register
   * - Volterra operand q0, q1
     - 8
     - product of two samples >>> 4, -62 to 64
   * - tap product p
     - 16
     - x * c
   * - Volterra product pv
     - 17
     - q * v
   * - sum
     - 21
     - sum of the T tap products and both Volterra products, exact
   * - FFE output y
     - 10
     - sat10((sum + 16) >>> 5), in units of 1/8 sample LSB
   * - reference r(i,j)
     - 10
     - sat10((h0 * A(j) + h1 * A(i) + 32) >>> 6), A(j) = 2j - 3
   * - branch error
     - 11
     - y - r(i,j)
   * - branch metric bm(i,j)
     - 8
     - 255 if the error is 128 or more in magnitude, else (error * error) >> 6
   * - state metric sm
     - 10
     - unsigned, modulo 1024
   * - LMS error e6
     - 6
     - sat6((y - r(p,b)) >>> 2)
   * - update term
     - 13
     - (e6 * x) >>> mu or (e6 * q) >>> mu, mu = 0 to 15

With the default set (tap 1 at 0x4000, h0 at 0x1000, all else zero), y = 8 s, and the references are -192, -64, 64
and 192, which are the four levels of a clean PAM4 signal at samples -24, -8, 8 and 24.

MLSE
----

The channel model has one symbol of memory. State *j* at symbol *n* means that symbol *n* is level *j*. The branch
from state *i* to state *j* expects the FFE output r(i,j), using the main-cursor weight h0 and the post-cursor weight
h1.

For each next state *j*, the candidate through state *i* is c(i) = sm(i) + bm(i,j) modulo 1024. For i < k, state *i*
beats state *k* when c(i) - c(k), as a 10-bit two's-complement number, is negative, so ties go to the higher state. The
winner beats the other three. The new sm(j) is the winner's candidate and the survivor pointer of *j* is the winner.

The comparison is valid because the metrics never spread by more than the largest branch metric. If *m* is the
smallest state metric, every new metric lies between *m* and m + 255, so two candidates differ by at most 510, below
the 512 at which a 10-bit difference would wrap.

The recursion is one core cycle. Stage 6 registers, for each next state, the six differences bm(i,j) - bm(k,j), so
that each pairwise compare in the loop is the sign of (sm(i) - sm(k)) + (bm(i,j) - bm(k,j)): one carry chain. The
candidates c(i) form alongside, and a one-hot select drives an AND-OR mux into the state-metric register, which a
clock gate on ``advance`` holds.

In stage 8, the best state *b* is the one that beats the other three with the same rule, applied to the new state
metrics, and *p* is its survivor pointer. In stage 9, e6 is taken against r(p,b).

Traceback
---------

The survivor pointers of a symbol are 8 bits, state *j*'s pointer in bits 2j+1:2j. Four symbols make a 32-bit word,
symbol 4w+t in bits 8t+7:8t of word *w*. Symbol and word numbers restart with the ``first`` flag when it reaches the
survivor write. Segment *k* is words 16k to 16k+15 (symbols 64k to 64k+63). Segment *k* is kept in bank k mod 2 at
address 16 * ((k >> 1) mod 16) + (w mod 16), so each bank holds 16 segments.

When segment *k* has been written and the best state of symbol 64k+63 is known, job *k* starts. It follows the
pointers backwards from that state through segment *k* (64 symbols to converge) and then through segment k-1, whose
64 states are its decisions. Each word is read into a register and its four pointers are followed in the next cycle,
so the SRAM's clock-to-output is never in series with the pointer chain. The decisions are written, in reverse order,
into one half of the lane's reversal buffer. Reads of segment k-1 share a bank with the writes of segment k+1, and the
writes win. A job takes about 45 cycles, well within the 64 advances before the next one.

When job *k* starts, the half written by job k-1 starts to drain forward, one decision per advance, and job *k* writes
the other half. So the decisions of segment k-2 leave while segment *k* is traced. A decision is the level of its
state (0 to 3).

Job 0 has no earlier segment from this lock, so its half is never drained. The first decision to leave is symbol 0,
when job 2 starts. Its group leaves after the 201st advance of the lock and one more group after each later advance,
so a lock of c advances gives c - 200 groups.

Kernel sets and switching
-------------------------

A lane has an active set, which the datapath uses, and a shadow set. A set is 12 taps, v0, v1, h0 and h1 (16 bits
each) and the 16 references computed from h0 and h1. Taps at or above ``FFE_TAPS`` are not stored and read back as
zero.

A load names a profile and a lane mask. For each selected lane in turn, the copy engine first cancels that lane's
pending switch, then reads the four rows of that lane and profile into the shadow set, computes the 16 references,
and arms the lane's switch. The switch takes place at the advance that loads the next symbol *n* with n mod 64 = 0
into stage 1 (the first symbol of a traceback segment). At that advance the active taps, v0, v1, h0 and h1 are replaced
by the shadow set, the lane's set tag toggles and ``SWITCH_SYMBOL(k)`` records *n*. Symbol *n* is the first whose
products use the new set. The references change at the advance that loads symbol *n* into stage 4, so symbol *n* is
the first to meet them in stage 5. The errors of the four older symbols still between stages 5 and 9 are taken against
the new references too, but their terms carry the old set tag and are dropped. If lock is lost first, the references
change then. A copy into that lane's shadow set
waits until they have changed.

The set tag travels with each symbol from stage 2 to the coefficient write. An update term whose tag differs from the
lane's tag is dropped, so no error taken under the old set changes the new one. An armed switch survives a loss of
lock and takes place at symbol 0 of the next lock.

After a core reset the active and shadow sets hold the default set, nothing is armed and the tags are zero.

LMS
---

The engine serves lane n mod 4 with the error of symbol *n*, so each lane is updated from every fourth symbol. Its
delay line already holds the samples of symbol *n* at positions 16 to T+15 when e6 of symbol *n* is in stage 9, so no
copy of the window travels with the symbol. The engine forms, for i < T, d(i) = (e6 * x[i]) >>> mu, and for the
Volterra terms (e6 * q0) >>> mu and (e6 * q1) >>> mu, with q0 and q1 recomputed from x[1] and x[2]. The lane then sets
each coefficient register to sat16(register - d). The term from symbol *n* is written at advance a(n)+12, so it first
changes the products of symbol n+11. h0 and h1 are not adapted.

A term is written only if the symbol was valid, its lane's enable bit was set and its set tag matches. The enable mask
and the step size ``mu`` are taken from the working configuration at segment boundaries: when a valid symbol with
n mod 64 = 0 is loaded into stage 9 after an apply has reached the core, the engine takes the new values for that
symbol and later ones, and ``LMS_SYMBOL`` records *n*. An apply that reaches the core while unlocked takes effect at
symbol 0 of the next lock.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
     - Uncertainty, setup / hold
   * - ``lane_clk0`` to ``lane_clk3``
     - west, centred in its lane's bus
     - 1.9996 ns (500 MHz + 200 ppm)
     - 10 ns
     - 60 / 10 ps
   * - ``core_clk``
     - south, middle
     - 0.94118 ns (1.0625 GHz)
     - 10 ns
     - 28 / 10 ps
   * - ``hclk``
     - south, below the AHB logic
     - 4.0 ns
     - 10 ns
     - 120 / 10 ps

All six clocks are asynchronous to each other in both modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1 and every domain shifts its own chains at 100 MHz through its own clock pin.

Crossings
---------

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - lane write pointer (Gray, 4 bits)
     - core_clk
     - ``sync_2ff``; the buffer words are read under the synchronized pointer
   * - lane read pointer (Gray, 4 bits)
     - lane_clk(k)
     - ``sync_2ff``
   * - hclk request toggle, with held address, data, configuration and a valid bit
     - core_clk
     - ``sync_2ff`` on the toggle; the held fields are sampled when it changes
   * - core acknowledge toggle, with held read data
     - hclk
     - ``sync_2ff`` on the toggle
   * - ``lane_rst_n(k)``
     - lane_clk(k), core_clk
     - ``reset_sync``
   * - ``core_rst_n``
     - core_clk, every lane_clk, hclk
     - ``reset_sync``
   * - ``hresetn``
     - core_clk
     - ``reset_sync``

Each Gray pointer bus has its launch flop and first synchronizer stage placed within a few microns, since the
launch-to-synchronizer delay must stay within 500 ps and the bit-to-bit spread within 100 ps at SS and FF. The
constraints bound every crossing with ``set_max_delay -ignore_clock_latency`` of 500 ps and ``set_false_path -hold``.
The core keeps its own working copy of the configuration, loaded only through the handshake, so no configuration bit
crosses as a quasi-static signal and every clock-gate enable in the core comes from a core_clk register.

Resets
------

Each domain has its own active-low reset input, and every flop has a synchronous reset or none. ``lane_rst_n(k)`` and
``core_rst_n`` are asynchronous and pass a two-flop synchronizer into each domain that they clear. ``hresetn`` follows
AHB, which releases it just after an hclk edge, so it is timed as an hclk input and used directly in the hclk domain.
A synchronizer there would leave the slave in reset during the first transfer after release. It is synchronized into
core_clk only. In ``shift`` mode ``scan_mode`` holds every synchronized reset inactive. The constraints bound each
asynchronous reset at 500 ps from its pin to every first stage that it feeds, like a crossing, and count the bound
from the pin rather than from a clock's mean arrival, since the reset has no clock of its own.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``lane_rst_n(k)``
     - Flushes both sides of lane k's elastic buffer and its deskew FIFO. All lanes return to search, since the bonded
       stream is broken. Configuration, coefficients and status are kept.
   * - ``core_rst_n``
     - Resets all core logic: every elastic buffer (both sides), the pipelines, the working configuration, the active
       and shadow sets (to the default set), the copy engine and all core status. The hclk side ends a transfer that
       is waiting for the core with ERROR, answers every core-side access with ERROR until the core is out of reset,
       and sets ``HSTATUS.core_reset_seen``, so that firmware knows to apply the configuration and load the kernels
       again.
   * - ``hresetn``
     - Returns the hclk registers (the hclk copy of the configuration) to their defaults and clears the hclk side of
       the handshake. The core runs on with its working copy, and a copy that has started finishes. An access that was
       in flight may or may not have taken effect.

Every reset must be held low for at least 32 ns. That covers 8 hclk cycles, two cycles of every synchronizer that
carries it, and the pipelines and handshakes that it clears. It also lets each side of the AHB handshake see the
other side's reset, so that a dropped request still finds the core in reset and the acknowledge has cleared before
``hresetn`` is released. No port accepts a transfer while the logic behind it is
in reset: lane words are not written into a buffer whose write side is in reset, and the AHB slave answers as the
interface document states.

Clock gating and scan
---------------------

Clock gates (``clock_gate``, an ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``) hold the lane pipelines on
``advance``, and gate the deskew and reversal storage, the configuration, coefficient and reference registers, and
the LMS engine while no lane is enabled. Scan is full. Thirteen chains never leave a domain: chains 0 to 3 in the lane
domains, chain 4 in hclk, chains 5 to 12 in core_clk, stitched by placement and never ending on a synchronizer's first
stage. Scan flops have no asynchronous reset, which suits the synchronous resets. The RTL declares ``scan_in`` and
``scan_out`` (tied low) so that the RTL and the layout have the same ports.

Sizing
------

The FFE tap count ``FFE_TAPS`` moves the cell count most, by about 650 cells a lane for each tap. It is set after the
first synthesis, within 6 to 12, to come nearest the planned 52,000 cells. Throughput does not depend on it, and the
adder tree is sized for 14 operands, so stage latencies hold over the whole range.

The stage budget at SS is the 941 ps period less 28 ps of uncertainty, 24 ps of setup and 77 ps of derated scan-flop
clock-to-output, which leaves about 774 ps after the 5% derate. Each stage is planned at 600 ps of logic or less so
that placement and wires fit. The add-compare-select loop is about 450 to 600 ps in the one-carry-chain form, against
640 to 860 ps for an add followed by a compare.

Size by unit
------------

The frozen RTL at ``FFE_TAPS`` = 6 synthesizes to 82,744 cells: 82,735 standard cells and the nine SRAMs. The standard
cells cover 11,065.4 um2, or 11,898.5 um2 once every flop is a scan flop, and the SRAMs 3,511.2 um2 by their LEF
outlines. The table sets each unit against the first estimate in the architecture document (Kearsarge-RX architecture,
section Data flow and units). That estimate gives the FFE 6,300 cells at 8 taps, which is 5,000 at 6 taps and 650
cells a tap, so the planned units add up to 52,200 cells, in line with the planned 52,000.

.. list-table:: Cells and area by unit after synthesis
   :header-rows: 1

   * - Instances
     - Planned cells
     - Cells
     - Cells a copy
     - Flops
     - Area (um2)
     - Area as scan flops (um2)
   * - ``u_eb0`` to ``u_eb3``
     - 1,800
     - 2,848
     - 712
     - 888
     - 445.3
     - 510.0
   * - ``u_deskew0`` to ``u_deskew3``
     - 4,000
     - 4,696
     - 1,174
     - 1,412
     - 726.0
     - 828.9
   * - ``u_deskew_ctrl``
     - 300
     - 224
     - 224
     - 47
     - 28.8
     - 32.2
   * - ``u_ffe0`` to ``u_ffe3``
     - 20,000
     - 27,094
     - 6,728 to 6,820
     - 2,640
     - 3,472.9
     - 3,665.4
   * - ``u_mlse0`` to ``u_mlse3``
     - 16,000
     - 34,816
     - 8,704
     - 4,200
     - 4,669.7
     - 4,975.9
   * - ``u_tb0`` to ``u_tb3``
     - 4,400
     - 4,784
     - 1,196
     - 1,404
     - 749.8
     - 852.2
   * - ``u_lms``
     - 3,000
     - 4,232
     - 4,232
     - 240
     - 485.0
     - 502.5
   * - ``u_coef``
     - 800
     - 2,439
     - 2,439
     - 247
     - 274.4
     - 292.4
   * - ``u_ahb``
     - 1,800
     - 1,456
     - 1,456
     - 310
     - 194.5
     - 217.1
   * - ``u_dec``
     - 100
     - 47
     - 47
     - 9
     - 5.7
     - 6.3
   * - top level (15 ``reset_sync``, glue)
     - none
     - 99
     - 99
     - 31
     - 13.4
     - 15.7
   * - standard cells
     - 52,200
     - 82,735
     -
     - 11,428
     - 11,065.4
     - 11,898.5
   * - SRAMs (eight in ``u_tb*``, one in ``u_coef``)
     - 9
     - 9
     -
     -
     - 3,511.2
     - 3,511.2

The table is the output of ``scripts/unit_size.tcl`` on the synthesized database of the first full pass (commit
98e4e37), with areas from the LEF outlines and rounded per row. A plain flop is counted at the size of the scan flop
that replaces it at the floorplan. To repeat it::

   DB=build/flow/results/asap7/kearsarge_rx/base/1_synth.odb openroad -no_init -exit scripts/unit_size.tcl

The block came out 30,535 cells over the estimate, and the lane MLSEs account for 18,816 of them. Each MLSE has 1,050
flops. It holds the 16 references twice, as a shadow and an active set (320 flops, one clock gate per shadow
reference). Stage 5 keeps every branch metric as a carry-save pair (288 flops), because the subtract, the square and
the final add don't fit in one stage. Stage 6 registers the four metrics and six differences of every next state (344
flops), so that each compare in the add-compare-select loop is one carry chain. Ahead of these registers sit 16
squarers, each behind two subtractors.

The FFEs are 7,094 cells over. The taps cost about what was planned: in the 12-tap trial synthesis of the run record
Trial placement (section Tap count and outline) an FFE has 10,480 to 10,546 cells, about 625 more a tap. The rest of
the FFE is what grew. It holds the coefficients twice, as a shadow and an active set (320 flops), every adapted
coefficient has its own saturating subtract for the LMS terms, and the delay line is ``FFE_TAPS`` + 16 samples long,
because it also holds the LMS window.

The smaller differences have these causes:

- ``u_coef`` (1,639 over) holds the four 32-bit ``SWITCH_SYMBOL`` registers and their readback, the reference
  arithmetic and the 64-bit read-modify-write merge of the SRAM window.
- ``u_lms`` (1,232 over) selects the served lane's window and error into stage E1, forms q0 and q1 there again, and
  follows each of its eight multipliers with a shifter for ``mu``.
- Each ``u_eb`` (262 over) keeps its eight words in flops, with a clock gate per word and an 8-to-1 read select.
- The deskew FIFOs and the traceback units are within 17% of the estimate, and the AHB slave, the deskew control and
  the bonding came out below it. The top level holds the 15 reset synchronizers and 24 cells of glue, which the
  estimate left out.

The layout adds clock trees, hold buffers and the buffers of design repair. On the final database of the ECO variant
of commit 453d12c the same script counts 84,088 standard cells on 12,533.1 um2 (taps, fill and decaps left out):
79,768 in the units and 4,320 at the top level, which holds the clock-tree, hold and repair buffers. On the signed-off
eco_vt database of the closure run (flow of commit 5454a64) it counts 84,756 cells on 12,606.3 um2: 79,946 in the
units and 4,810 at the top level.

Floorplan
---------

The outline is rectangular, 1.4 times as wide as it is high, and sized so that standard cells after scan replacement
plus the nine SRAMs fill 56% of the core. The first synthesis at ``FFE_TAPS`` = 6 has 82,744 cells. As scan flops they
cover 11,899 um2, and the SRAMs 3,511 um2, so the core is 27,517 um2 (196.7 um by 139.9 um) and the die, with its
1.08 um margin, is 198.8 um by 142.0 um. The plan's first estimate of 170 um by 122 um assumed 52,000 cells, and the
lane MLSE alone turned out more than twice as large as planned (section Size by unit). The outline is fixed at RTL
freeze.

.. code-block:: text

                      north: AHB pins over the AHB bridge
   +-------------------------------------------------------------------+
   | EB0 DS0 |                            | AHB  | CS | T0 T0 | T1 T1 |
   | EB1 DS1 |  FFE (lanes 0 to 3)        | copy |    |  (flush north) |
   |  deskew |        LMS engine          |   MLSE, traceback logic,  |-> dec (east, middle)
   | EB2 DS2 |                            |   reversal buffers, dec   |
   | EB3 DS3 |                            |         | T2 T2 | T3 T3 |
   +-------------------------------------------------------------------+
      south: core_clk (middle), hclk (under the bridge), resets, scan

The eight traceback banks (T) stand upright in two rows at the east, lanes 0 and 1 flush with the north edge and lanes
2 and 3 flush with the south edge. Each lane's two banks face each other across a 12 um channel, the north pairs
``MY`` then ``R0`` and the south pairs ``R180`` then ``MX``, so that in both rows the read pins lie at the channel's
end on the middle corridor. The coefficient SRAM (CS) stands flush north, west of the north row, with its pins facing
west to the bridge and copy engine. Every SRAM has a 1 um halo. The lane pins are on the west edge in lane order,
each lane clock in the middle of its bus, so the elastic buffers and deskew FIFOs sit beside their pins. The first
placement puts the four FFEs in the west half and the MLSEs between and around the bank rows, rather than in four
horizontal strips, since the placer groups each lane's arithmetic by its connections.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps that also reach the SRAMs' M4 supply pins,
and an M8/M9 mesh whose straps are the block's supply pins.

Power grid
----------

Sign-off feeds each rail at the M9 straps and allows 3% of the 0.63 V supply at SS, 18.9 mV, on each. At SS the
workload draws 79.9 mW, or 127 mA a rail, and each SRAM about 3.0 mW, or 4.75 mA (SRAM figures are estimates). The
straps and their resistance, at the widths used, are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Sheet resistance (ohm/sq)
     - Resistance (ohm/um)
   * - M5
     - north-south
     - 0.120
     - 5.4
     - 0.463
     - 3.86
   * - M6
     - east-west
     - 0.288
     - 5.4
     - 0.380
     - 1.32
   * - M7
     - north-south
     - 0.544
     - 9.817
     - 0.401
     - 0.74
   * - M8
     - east-west
     - 1.6
     - 10.8
     - 0.336
     - 0.21
   * - M9
     - north-south
     - 1.6
     - 9.817
     - 0.356
     - 0.22

Each cut of V4 and V5 is 11.8 ohm, of V6 and V7 8.2 ohm and of V8 6.3 ohm. The SRAMs are the heaviest loads, and each
one's current rises through the M5 straps that cross its M4 pin strips, along M6 to the nearest M7 strap, and up M7
to the M8 and M9 straps. M6 and M7 are the resistive part of that path.

In the first grid the M7 and M9 straps stood 21.6 um apart from the core's west edge, so the last pair lay at 177 um
and 181 um and the east bank column (189.4 um to 197.7 um) had none over it. Its current reached it along eight M6
straps over 12 to 20 um, about 0.6 mA on each at 1.32 ohm/um, which alone is about 13 mV. Sign-off measured 31.2 mV
(4.96%) there on the first full pass, while no standard cell in the west half dropped more than 6.2 mV.

The grid now takes its upright straps from the SRAM columns. The four bank columns are centred at 144.47, 164.83,
173.20 and 193.56 um, and their span, 49.09 um, is five pitches of 9.817 um. With the M7 and M9 pairs centred on the
east column at that pitch, every bank column has both pairs within 0.73 um of its centre, and the coefficient SRAM
(16.7 um wide) has them 2.74 um from its centre. The first M9 strap lies 3.6 um from the core's west edge and the
last one 1.8 um from its east edge. ``flow/pdn.tcl`` computes the pitch and offsets from the placed SRAMs and stops if
a column lacks its pair. M8 runs at 10.8 um, half its first pitch, so that an M7 strap meets the mesh every 10.8 um.

Along an SRAM the drop then comes to a few millivolts. An M7 strap carries 4.75 mA x 10.8/42 = 1.2 mA between two
M8 crossings, for about 1.2 mV (the current is drawn along the strap and fed from both ends, so I x R x L / 8). M6
carries 0.6 mA over at most 4 um to the M7 strap, about 1.6 mV, and M5 between M6 crossings 5.4 um apart about 1.6
mV. Standard-cell areas are never more than 5 um from an M7 and an M9 strap. The measured drops of each rail are in
the run record Closure, section Power grid.

Clocking
--------

``core_clk`` enters at the middle of the south edge and is built as a buffered tree of SLVT buffers, with its wires
modelled on M5 and routed on M4 to M7. Registers are clustered in leaves of up to 40 within 60 um, and clock gates in
groups of up to 30. The SRAM clock pins are taken off before the tree is built; afterwards each SRAM gets a leaf
buffer of its own on the parent net of the register leaf nearest to it, so that it is not clocked ahead of its flops
and loads no register leaf. A leaf whose worst register clock pin is over 28 ps of slew at SS with placement wires
is split in two, since routed slew at TT came out up to 1.86 times that estimate and the limit is 60 ps.
Padding buffers that the tree builder puts on single loads are removed, and each clock-gate branch, free leaf or
SRAM whose clock arrives early is delayed by buffers up to the 75th-percentile arrival of its clock. Goals are
300 ps insertion and 60 ps skew at SS, against limits of 350 and 80 ps.
Each lane clock is a small tree in its west region, and ``hclk`` a tree to the AHB bridge. Clock gates sit at the
roots of the lane pipelines, the storage arrays and the coefficient and reference registers.

Throughput
----------

Each lane carries 1 GBd, 2 bits a symbol, so the block decides 8 Gb/s. The core could take 1.0625 G symbols a
second, so it idles one cycle in 17 and the lanes set the rate. The testbench's workload run measures the decided bits
on ``dec_data`` per microsecond over its steady-state window, which must be at least 7,990 Mb/s.

Changes in release 1.1
----------------------

Release 1.1 adds the lane fields of ``STICKY`` (section Loss-of-lock status). Every other function, bits 0, 1 and 3
of ``STICKY`` included, is as in release 1.0.

.. list-table:: Changes from release 1.0
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``STICKY`` bits 7:4
     - reserved, read 0
     - ``overflow_lane``, W1C
   * - ``STICKY`` bits 11:8
     - reserved, read 0
     - ``empty_lane``, W1C
   * - ``sticky_set`` in ``deskew_ctrl``, ``sticky`` in ``ahb_regs``
     - 3 bits each
     - 11 bits each
   * - FIFO empty flag of ``lane_deskew``
     - internal
     - output to ``deskew_ctrl``
   * - ``starved`` in ``deskew_ctrl`` (lanes that the lock last waited for)
     - none
     - 4 bits

The change adds 20 flops in core_clk, with the gates that set and clear them, and no port, clock, crossing or SRAM. Of
the 20 flops, 16 hold the new register fields (8 in ``sticky_set`` and 8 in ``sticky``) and 4 hold the lanes that the
lock last waited for (``starved``). We build it as a functional ECO on the signed-off layout of release 1.0 (the
eco_vt variant), so the released RTL, constraints and flow stay as they are and make still rebuilds the 1.0 database.
The RTL change is a patch in ``eco/sticky_lanes/``, which ``make sticky-src`` applies to a copy in the build folder.
The ECO stage (flow variant ``sticky_lanes``) synthesizes that copy with the 1.0 synthesis settings, copies the fan-in
cones of the changed registers into the 1.0 database by register name, removes the gates left dead and places only the
new cells, with every 1.0 cell held in place.

The new flops are scan flops. Each is stitched into the core_clk chain that passes nearest, so some of chains 5 to 12
grow, and the stage writes its own chain list, which the scan shift simulation of the ECO database reads. The flops
are clocked from existing leaves chosen by load, and no leaf may go past the rule of section Clocking (40 registers
within 60 um and 28 ps of estimated slew at SS).

The 1.0 layout signed off with +3.65 ps of hold and 0.295 ns of worst signal slew against 0.32 ns (run record Closure,
section Sign-off of the eco_vt layout). Earlier routes of every wire on this design turned a repaired scan step to
negative hold and put a net over the slew limit (same record, sections Scan ports and the ECO and ECO at 10 ps). The
stage therefore routes again only the nets whose pins changed or moved, with every other net held. Where the router
stops with DRT-1231 on a pin that the ECO did not touch, that pin's net is released as well and the route is run
again, by script. The router does not judge corner spacing and end-of-line rules between a wire that it routes and
a held one, so the route is then repaired in rounds: the router's checker runs over the ECO's area, each corner
violation gets a patch rectangle on the ECO's wire that carries its line end 1 nm past the held one, so that the two
run side by side at the ordinary spacing, and the nets of the other violations are routed again, until the checker
finds none. After the repair the Vt-swap pass runs again, since it moves no wire, and hold, signal slew and
clock-pin slew are checked in both modes at SS, TT and FF before the GDS is written.

Release 1.1 has its own sign-off configuration, ``kearsarge_rx-sticky_lanes``, with the same limits, which judges the
patched RTL and its netlists. Its ``[frozen]`` table holds the ports, pins, pin order, outline, placement and clock
tree of the 1.0 layout, apart from the new flops, the removed gates and any 1.0 cell resized or swapped on a failing
path, which is listed by name with its reason. Logic, netlist and base layers change by design.

Derivative compact (release 2.0)
--------------------------------

The modem is priced on die area, and release 1.1 leaves room: its core is 58.6% full at the end, and global route
left M5 to M7 nearly unused. The derivative ``compact`` carries the function of release 1.1 unchanged (the released
RTL with the ``sticky_lanes`` patch, ``FFE_TAPS`` = 6, the same synthesis settings and netlist) in a die of at most
24,000 um2, 15% smaller, at the same 1.4:1 aspect. The outline is the one requirement that the derivative changes.
Every other target holds as in release 1.0: timing in both modes at SS, TT and FF with the same derates and
uncertainties, hold at FF, clock insertion and skew, the Gray buses, SLVT share, routing on M2 to M7, static IR drop,
throughput and clock-pin slew. Releases 1.0 and 1.1 keep their outline and rebuild unchanged.

Outline
~~~~~~~

The die is set from the goal, and utilization is the result. Rows are 0.27 um and sites 0.054 um, and the margin
stays 1.08 um. With N rows the die is 0.27 N + 2.16 um high and 1.4 times that wide, rounded to whole sites. The
largest N under 24,000 um2 is 476:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 and 1.1
     - ``compact``
   * - Rows
     - 518
     - 476
   * - Die (um)
     - 198.828 x 142.020 = 28,238 um2
     - 182.952 x 130.680 = 23,908 um2
   * - Core (um)
     - 196.668 x 139.860 = 27,506 um2
     - 180.792 x 128.520 = 23,235 um2
   * - Standard cells as scan flops, and SRAMs
     - 11,899 + 3,511 um2 (1.0 synthesis)
     - 11,660 + 3,511 um2 (1.1 synthesis)
   * - Utilization at the floorplan
     - 56.0%
     - 65.3%

Taking the die from a utilization instead does not work here. 66% of the same area needs 478 rows and gives
24,106 um2, over the goal. ``flow/compact/floorplan.tcl`` therefore types the 476-row die, and the released
``flow/floorplan.tcl`` with its 56% stays as it is. The floorplan check reads the typed outline and a utilization of
65.3 +- 1% for this variant (``make check-floorplan-compact``), and 56 +- 1% for the release.

The 1.1 synthesis of the patched RTL is 240 um2 smaller than the 1.0 synthesis, although it adds 20 flops and 109
gates. Nearly all of the difference is in ``lane_mlse``, whose RTL is unchanged: it maps to 1,101 um2 a lane in the
1.1 run against 1,163 um2 in the 1.0 run.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The topology is that of section Floorplan. The banks keep their rows, orientations, 12 um channels and 1 um halos,
flush with the north and south edges, so the corridor between the rows, which holds MLSE and traceback logic, the
reversal buffers and ``dec_out``, shrinks from 55.9 um to 44.5 um. The coefficient SRAM stays against the west side
of the north row, 15.9 um further west than in release 1.0 because the core is 15.9 um narrower.

Chip integration keeps the ports, their edges and their order along each edge (104 west, 87 north, 9 east, 31 south).
``flow/compact/pin_place.tcl`` gives each pin the place that the released rules give it against this die and its
SRAMs, so the AHB bus is centred 20 um west of the coefficient SRAM and never lies over it, and the lane buses sit at
the middle of their quarters. In the smaller die two groups would change their order on the south edge: the bridge
now lies west of the middle, so ``hclk`` and scan chain 4 would fall west of ``core_clk``, and the first core scan
chain's input would fall among the lane chains' pins. The script reads the order on each edge from the released
floorplan and moves such a pin east just far enough to keep it. Four pins move: ``scan_in[5]`` by 0.6 um, and
``hclk``, ``scan_in[4]`` and ``scan_out[4]`` by 5.8 um, which leaves ``hclk`` 5.8 um east of the bridge's centre.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Outside the SRAMs and their halos the standard cells fill about 64% of the rows at the floorplan, against 52% in the
release. There is no spare area to hold the FFEs and the LMS engine (about 44% of the cells) sparser than the rest,
which would push the MLSEs, where the one-cycle add-compare-select loop sits, to about 85%. The placer's target
density is 0.70, close to the mean, so that cells are spread evenly. Cells are padded only where pin access was
measured to fail. In the first detailed-route pass of the unpadded layout, seven complex AND-OR and OR-AND gate types
(AO221x1, AO221x2, AO222x2, OA222x2, OA33x2, AO32x1, OA211x2) met 60 to 460 violations per 1,000 cells and the scan
flops 49, against 2 to 6 for simple gates. The legaliser therefore keeps one site free on each side of those gates
and one on the east side of every scan flop (``flow/compact/padding.tcl``), about 310 um2 in all.

Global route gives M3 and M4 0.05 and 0.10 less of their capacity than in the release, and M5 to M7 0.10 more, to
move the longer wires up (``flow/compact/grt_pre.tcl``). Global route cannot see the pin-access failures on M2 that
dominated the first detailed-route pass of release 1.0 (18,462 violations), so the route is judged in three steps, each
on a saved database: global placement and global route (no overflow, demand moved up, placed timing at SS within 5%
of the period), a first detailed-route pass alone, whose violations are counted by unit and set against 1.0's, and
only then the full detailed route, with its passes capped at 15.

Hold is repaired in both modes after global route to 14 ps, where the release uses 10 ps. The routed 1.0 layout had
one endpoint at -3.4 ps after its 10 ps repair, so detailed routing took up to 13.4 ps from a repaired endpoint. The
fix after routing is then small, and uses release 1.1's tools: the Vt-swap pass on clock paths, which moves no wire,
and the route of only the changed nets with every other wire held, never a reroute of every wire.

Power grid and clocking
~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` is used unchanged. It takes the pitch of the M7 and M9 straps from the SRAM columns, and the bank
columns keep their spacing, so the pitch stays 9.817 um and the pairs move with the banks. Static IR drop is measured
on the derivative's layout by sign-off, not scaled from release 1.0. ``core_clk`` enters at the middle of the south
edge as before, and its trunk to the die centre is 5.7 um shorter. The lane clock trees and the Gray buses sit at the
west edge, which keeps its pin order and the lanes' quarters of the height.

Machine time
~~~~~~~~~~~~

A detailed route of this design peaks at about 28 GB (29.5 GB resident for the derivative's at 12 threads, which
took 42 minutes), and the machine has 47 GB, so the Makefile runs one detailed route at a time: every recipe that routes in detail takes a lock in the build folder. The released chain keeps its 8
pinned threads, so that it rebuilds byte for byte, and the derivative runs at 12. Every stage is a kept make target
whose inputs are hashed by content, so a stopped run resumes from the last finished stage. ``make signoff-compact``
builds and signs off the derivative alone from a clean checkout (it needs only the release 1.0 floorplan for its pin
order and the 1.1 synthesis for its netlist), ``make signoff-1.x`` the first two releases, and ``make signoff`` every release.

Spare cells (release 2.1)
-------------------------

Release 2.0 is the layout that would go to a mask set, and it has no spare cells, so any fix after tape-out would
need every mask again. Release 2.1 is release 2.0 with a fabric of spare cells designed in, so that a later change
can be made in the metal layers alone. It keeps the function of release 1.1 and the outline, pins, pin order, SRAM
places and power grid of release 2.0, and it is judged against the same locked limits and the die goal of
24,000 um2. The flow variant ``compact_spare`` starts from release 2.0's floorplan database and changes none of
release 2.0's files. The change that will use the fabric is not known yet, so the fabric is generic.

Clusters
~~~~~~~~

Each cluster holds 18 LVT cells of x1 drive or more, chosen for the edits that a metal-only change most often needs:
a gate in a cone, an enable, an inversion, a bit of state, a new buffer and a hold delay. The xp sizes are on the
kit's don't-use list for their pin access, and an x1 gate also holds its delay on the longer wire that a spare brings.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - ``SDFHx1`` (scan flop)
     - 2
     - 0.729
   * - ``NAND2x1``, ``NOR2x1``
     - 2 + 2
     - 0.350
   * - ``AOI22x1``, ``OAI22x1``, ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.525
   * - ``AO22x1`` (a 2:1 multiplexer with one inverter), ``XNOR2x1``
     - 1 each
     - 0.306
   * - ``INVx2``, ``BUFx4``, ``BUFx2`` (the hold delay)
     - 2 + 1 + 1
     - 0.292
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 0.087
   * - Cluster
     - 18
     - 2.289

A cluster fills two adjacent rows over 81 sites (4.37 um). Each row starts with a flop and one free site, the flop
padding of the derivative, which the cluster keeps itself because it is fixed before the legaliser runs. The lower
row then holds the two NAND2, the two NOR2, AOI22, OAI22, the two inverters and TIEHI, the upper row AOI21, OAI21,
AO22, XNOR2, BUFx4, BUFx2 and TIELO. A cell steps east past a tap cell in its way. Cells are named
``spare_<column>_<row>_<cell>_<n>``, where the column and row are the cluster's first site and lower row counted
from the core's corner, and ``<n>`` numbers the cells of one type (``spare_1010_149_NAND2x1_1``).

Every input of a spare gate is tied through the cluster's own tie cells, the inputs of NAND2, AOI22, AOI21 and AO22
high and the rest low, and every gate output is left without a net. Gates and tie cells are ``dont_touch``, so that
repair and buffer removal leave them, and the tie nets are ``dont_touch`` so that they are never buffered. Each
cell's supply pins join the block's power and ground nets as the cell is made, before ``dont_touch`` is set: the
database then refuses any connection to the cell, and ``global_connect`` passes over it without a message. The flops
have D on the cluster's TIELO net and their clock on the port's net, an ungated branch. They are not ``dont_touch``,
since the tree builder then stops, and it balances them as sinks. Their scan enable is that of the nearest
functional flop on the same clock, and the chain stitching takes them into a chain of their own domain by location,
so that a flop taken into use is already testable and the chains need no metal change.

Places
~~~~~~

The fabric is built after global placement and before the chains are stitched (``flow/compact_spare/spares.tcl``).
Clusters stand on a grid of 16.2 um, 60 rows by 300 sites, wherever a grid point lies on a standard-cell row outside
the SRAMs and their halos. The first point is 8.127 um (x) and 8.1 um (y) from the core's corner, so that a cluster
centres exactly on each point and a pair of rows meets at it. These 79 clusters take ``core_clk``.

Each elastic buffer then gets a cluster at the centroid of its lane-clock flops, clocked by its lane clock, and the
AHB bridge gets two on ``hclk`` at the centroids of the west and east halves of its hclk flops. Every domain so has
spare flops of its own, and a later change never has to move a flop between chains or clocks. Where a square of the
grid cuts an elastic buffer, the grid clusters would all be on ``core_clk``, whose deskew FIFOs lie beside it.

A square grid covers every point within its pitch (Manhattan) only at the exact grid points: the centre of each
square is exactly 16.2 um from its four corners, and the bank channels and the halos leave some points with no grid
cluster near. Clusters are therefore added off the grid, each at the point of a row's centre line farthest from any
cluster, until every such point is within 16.2 um of a cluster's centre. A cell's centre lies on its row's centre
line, so the rule then holds for every cell that the flow places later. The points of one row within reach of a
cluster form one interval, so the rule is checked exactly and not on samples. Four clusters were added, 89 in all.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
   * - Clusters
     - 89 (79 on the grid, 4 on the lane clocks, 2 on ``hclk``, 4 added off the grid)
   * - Clusters by clock
     - ``core_clk`` 83, ``lane_clk0`` to ``lane_clk3`` 1 each, ``hclk`` 2
   * - Cells, flops
     - 1,602 cells, 178 flops
   * - Area
     - 203.7 um2, 1.6% of the 12,504 um2 of standard cells in release 2.0's final layout
   * - Utilization at the floorplan
     - 66.16% (release 2.0: 65.28%)
   * - Largest distance from a cell to a cluster
     - 16.200 um

The fabric is fixed once placed. The legaliser then moved the other cells 19,376 um in all (release 2.0:
18,768 um), 3.6 um at most, as in release 2.0.

Setup cost of a spare
~~~~~~~~~~~~~~~~~~~~~

A spare gate 16.2 um from the net that it joins adds 16.2 um of wire on its input and on its output, 2.81 fF and
0.52 kohm each at the platform's estimate. ``make spare-cost`` (``scripts/spare_cost.tcl``) times each gate type at
SS in LVT between a BUFx2 that drives its input and one NAND2x1 input that its output drives, beside the path and
16.2 um away from it, with the wire's Elmore delay added:

.. list-table::
   :header-rows: 1

   * - Gate
     - Beside (ps)
     - 16.2 um away (ps)
     - Cost (ps)
   * - ``NAND2x1``
     - 39.2
     - 64.0
     - 27.3
   * - ``NOR2x1``, ``OAI22x1``, ``AOI21x1``
     - 37.6 to 38.2
     - 60.5 to 61.0
     - 25.3 to 25.4
   * - ``OAI21x1``, ``AO22x1``, ``XNOR2x1``
     - 39.0 to 47.8
     - 62.6 to 71.7
     - 26.1 to 26.3
   * - ``AOI22x1``
     - 36.5
     - 56.9
     - 22.9
   * - ``INVx2``, ``BUFx2``, ``BUFx4``
     - 32.8 to 51.5
     - 50.2 to 65.9
     - 16.7 to 20.0

A spare therefore costs up to 27.3 ps of setup at SS more than the same gate placed beside the path. An endpoint of
the routed layout with less setup slack than that can't take a spare on its path, and a change there needs new base
layers. ``make spare-slack`` lists them by unit.

Hold margin
~~~~~~~~~~~

A later metal-only change can't swap threshold voltage, since LVT and SLVT differ in their implant masks, and every
routed layout here has closed its last hold misses at FF by Vt swaps on clock cells (release 2.0 from -3.28 to
+2.49 ps). Its hold repairs must then come from the spare buffers, so release 2.1 keeps at least 5 ps of hold slack
in both modes at every corner, a goal of its sign-off configuration.

The margin is raised where it is cheapest. In release 2.0's routed layout before its Vt-swap pass, only 3
functional and 23 shift endpoints at FF were under 6 ps, and 13 of the shift ones were SE pins in ``u_mlse2``, which
had lost up to 14 ps to their routed scan-enable branches. A higher margin for every endpoint buys little against
its cost: a repair to 22 ps had 11,380 endpoints to mend and had placed 2,096 buffers (1.9% of the area) when it
was stopped. Release 2.1 therefore repairs to release 2.0's 14 ps after global route, then repairs shift mode again
with the scan enable arriving 8 ps early, so that its branches get 22 ps, and its Vt-swap pass after routing takes
the few other endpoints to 6 ps (``flow/compact_spare/grt_post.tcl``, ``flow/compact_spare/vt_pass.tcl``).

Checks and machine time
~~~~~~~~~~~~~~~~~~~~~~~

The project's spare check (``make spare-check``, ``scripts/spare_check.tcl``) reads the final database and reports
the clusters per clock, the cells by type, the area and the largest distance from a standard cell to a complete
cluster. It fails on an incomplete cluster, a spare gate input that is not on its cluster's tie cell, a spare gate
output on a net, a spare flop whose D is not tied or whose clock, scan enable, scan input or scan output is open or
behind a clock gate, a clock with no spare flop, and a broken distance rule. It takes a list of the spares that a
later change has taken into use, which are then left out of the tie and open-output tests and out of the distance
rule. The list is empty for release 2.1. The own checks that judge only the function leave the spare cells out (the
four-state netlist, ``flow/compact_spare/without_spares.tcl``), and those that judge the layout count them (chains,
SLVT share, utilization, clock sinks).

Release 2.1 has its own sign-off configuration, ``signoff/kearsarge_rx_compact_spare.toml`` (name
``kearsarge_rx-compact_spare``), with the locked limits, the goals ``die_area_um2`` at most 24,000 and
``hold_slack_ns`` at least 0.005, and ``[frozen]`` keeping ``ports`` and ``pin_order`` against the release 1.0
floorplan. Its detailed route took 58 minutes at 12 threads and peaked at 28.5 GB, and ``make signoff-compact-spare``
builds and signs it off alone from a clean checkout. ``make signoff`` runs all four releases, one detailed route at a
time.

Metal-only ECO marker_guard (release 2.2)
-----------------------------------------

Up to release 2.1 a lane can match its marker too early after a reset. The detector's history reads as level 0 after
a core reset or a reset of the lane, so a marker that begins with level-0 symbols can match before the lane has popped
16 real symbols, for example while the optical link is still coming up, and the lane then locks at a wrong alignment.
The interface document (section Commands) asks for a marker whose first symbol is not level 0, but the marker is set
by the link and not by the block, so release 2.2 removes the restriction. Every other function is as in release 2.1.

In release 2.2 a lane matches only once its history holds 15 symbols popped since the history was last reset, by a
core reset or by the lane's own reset. The symbol popped in the cycle of the match completes the 16 that are
compared, so the first match after a reset can come on the 16th pop. A return to search clears neither the history
nor the count. For a marker whose first symbol is not level 0 (the default 0xD86C_2793 among them) release 2.1 can't
match earlier either, because the oldest level of the history is the reset's 0 until the 15th pop. Such markers
behave exactly as in release 2.1, and every bench case of release 2.1 must pass unchanged.

.. list-table:: Changes from release 2.1
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - First match after a core or lane reset
     - on any pop whose 16 levels equal the marker, reset levels included
     - on the 16th pop at the earliest
   * - ``popped`` in ``lane_deskew``
     - none
     - 4 bits, saturating at 15, cleared by the lane's reset
   * - First symbol of the marker (interface document, section Commands)
     - should not be level 0
     - any level

Guard
~~~~~

Each lane counts its pops in a 4-bit register, ``popped``, which saturates at 15. It clears on the lane's ``rst``
(the core reset or the lane's own), which also clears the history. Its full flag ``history_full`` gates the match, and
the 32-bit comparison is left as it is. The change is an RTL patch over release 1.1's patched copy
(``eco/marker_guard/rtl.patch``), since the released RTL stays locked, and ``make marker-src`` applies it to a copy in
the build folder. That copy is synthesized with release 1.1's settings (``make marker-synth``), and its netlist is the
reference of equivalence.

The guard can join the match register's next state at its set term or at its clear term. Gated at the set term,
``matched`` is never set while the count is below 15. Gated at the clear term, it is cleared then. The two agree in
every state that a reset leads to, but they differ in the state with ``matched`` high and the count below 15, and
equivalence compares each register's next state in every state. The RTL and the ECO must therefore take the same
form, so the join point was chosen first, from release 2.1's routed timing at SS (``make marker-join-point``), and
the RTL patch was written in that form.

.. list-table:: Setup slack at SS in release 2.1's routed layout (ps)
   :header-rows: 1

   * - Lane
     - Match register D
     - Pop term (``u_deskew<k>/_1832_/A``)
     - Clear term (worst load of ``u_deskew<k>/_1834_``)
   * - 0
     - 382.6
     - 558.7
     - 532.6
   * - 1
     - 347.4
     - 549.0
     - 533.3
   * - 2
     - 360.2
     - 495.9
     - 522.8
   * - 3
     - 278.7
     - 465.2
     - 462.3

In the netlist the pop term enters the match register's set path at input A of the OR4 ``_1832_``, and the clear term
is the OR3 ``_1834_`` of the lane's reset, ``locked`` and ``flush``. The guard joins at the point with more setup
slack. The worst pop term has 465.2 ps and the worst clear term 462.3 ps, so it joins at the pop term, and the RTL
patch gates the set term (``pop & history_full & (history_next == marker)``). Either point could take a spare, whose
setup cost is at most 27.3 ps (section Spare cells).

In the layout the guard of one lane is 22 cells of the fabric's types. ``eco/marker_guard/guard_netlist.py`` writes
them to ``eco/marker_guard/guard_netlist.v``, and ``make marker-guard-netlist`` checks that the committed netlist is
what the generator writes. ``make marker-guard-bench`` runs that netlist against the rule from random counts, pops and
resets, and ``make marker-guard-bench-bad`` passes only if it fails on a mutant.

.. list-table:: Guard cells
   :header-rows: 1

   * - Cell
     - A lane
     - Four lanes
   * - ``SDFHx1`` (the count)
     - 4
     - 16
   * - ``NOR2x1``
     - 4
     - 16
   * - ``NAND2x1``, ``INVx2``
     - 3 each
     - 12 each
   * - ``XNOR2x1``, ``AO22x1``, ``AOI21x1``, ``AOI22x1``
     - 2 each
     - 8 each
   * - All
     - 22
     - 88

The count is held inverted, since the scan flop has only QN. It steps on the enable of the history's clock gate
(a pop or the reset) while it is below 15, and the reset wins in the AOI21 and AOI22 gates of the next state. A
cluster has one XNOR2, so the sum of bit 2 comes from an AO22 used as a multiplexer. A second AO22 at the join puts
the count's not-full flag beside the pop term, so that a lane whose count is below 15 can't set its match. Inputs of
an AOI21, AOI22 or AO22 that the guard holds at 1 stay on the cluster's high tie.

Spare choice and reconnection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is made on release 2.1's signed-off final database (the compact_spare_vt variant) in metal and vias alone.
Every cell keeps its master and place, fill included. No cell is added, removed, resized or moved, and no threshold
voltage is swapped, since the threshold voltages are implant masks.

``make marker-patch`` (``eco/marker_guard/guard_patch.tcl``) gives each cell of the guard the free spare of its type
nearest the centroid of the pins that it connects. The lanes take turns cell by cell, so that no lane takes all the
nearest spares, and each cell is then chosen again with the others in place until no choice moves. Only spare flops
on ``core_clk``, the match register's clock, are taken. The choice settled in 5 passes. It uses 88 spares (72 gates
and 16 flops) from 11 clusters, the nearest to the four lanes' match logic, which lies near x = 30 to 40 um and
y = 114 to 121 um. No used spare is more than 17.1 um from the centroid of its pins.

A used spare keeps its name and place. odb connects no pin of a ``dont_touch`` cell, so the reconnection lifts
``dont_touch`` on each used spare and on the tie nets that its pins leave, and sets it again. Inputs that stay
constant remain on the cluster's tie. A used flop keeps its clock, scan enable, scan input and scan output, and only its
D leaves the TIELO net, so the 13 chains keep their order and length. The guard reads the count from the flop's QN,
which is also the chain's net to the next flop. The patch touches 120 nets: 72 new nets, the 16 scan-output nets of
the used flops, 20 tie nets, and 12 nets of release 2.1 (each lane's reset, pop term and history clock-gate enable).
It writes the list of spares in use with the inputs that each uses, which the hold repair, the spare check and the
four-state netlist read.

Route and hold
~~~~~~~~~~~~~~

Only the touched nets are routed, with every other wire of release 2.1 held, by the method of release 1.1 (section
Changes in release 1.1). A scratch session routes the touched nets with every other net held as special wires, the
wires are carried back into the patched database, and the router's checker then drives the repair rounds against the
held wires. A net on which the router stops with DRT-1231 at an untouched pin is released and routed as well. We do
not run a detailed route of the whole die, because it would move neighbouring and clock wires, and release 2.1 has
only 1.4 ps of FF hold above its goal. In the scratch session the 120 nets, with 85,395 nets held, routed clean in
one try, with 193, 8, 1 and 0 violations after its passes. Three repair rounds then cleared the 23 violations that
the checker found between the ECO's wires and held ones (23, 6, 4 and 0), routing 18 nets again, one of them a held
net of release 2.1. Sign-off counts 121 nets rerouted. The result is the variant's ``6_1_fill.odb`` with its SDC,
from which the flow's report and GDS steps are made.

Hold is repaired only with free spare buffers, by reconnection, and setup only by another choice of spare or by
wiring. ``make marker-hold`` lists every endpoint under 5.5 ps at SS, TT and FF in both modes (the 5 ps goal and half
a picosecond for the parasitics of the repair's own wires). It puts a chain of free spare buffers in front of each,
the nearest BUFx2 first and then BUFx4, one for every 8 ps of shortfall, and routes their nets as the ECO's own.
Paths from input ports are left to sign-off, since a session that reads the shift SDC with ``scan_en`` held picks an
early reference pin for their budgets and reads them several picoseconds short. On the routed ECO no endpoint timed
from a register was under the margin at any corner (the worst +6.39 ps at FF, as in release 2.1), so no spare buffer
was taken. Hold, signal slew and clock-pin slew are then checked at SS, TT and FF in both modes
before the GDS is written. Release 2.2 must keep at least 5 ps of hold slack in both modes at every corner, as release
2.1 does, so that the next metal-only change has the same margin.

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

Release 2.2 has its own sign-off configuration, ``signoff/kearsarge_rx_marker_guard.toml`` (name
``kearsarge_rx-marker_guard``), with the locked limits and release 2.1's goals (``die_area_um2`` at most 24,000,
``hold_slack_ns`` at least 0.005). Equivalence is judged against the patched copy's synthesis, and the RTL checks and
benches run on the patched copy. ``[frozen]`` starts from release 2.1's signed-off final database and keeps
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``base_layers``. The goals ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are at most 0. The ceiling of ``nets_rerouted``, 264, was
set before the route from the 120 touched nets, 24 nets for hold repair (up to eight spare buffers or inverter pairs,
three nets each) and 120 for the nets that the repair rounds release.

The spare check of release 2.2 (``make marker-spare-check``, ``scripts/spare_check_eco.tcl``) reads the list of
spares in use. It fails when a spare in use is not on the list, or when a listed spare has an input that the ECO uses
still on a tie or an output that drives nothing (for a flop, nothing beyond its chain). Constant inputs may stay on
the tie cells, and every spare that is not on the list keeps the per-cell rules of release 2.1. A scan chain may run
through a listed spare buffer, as one that the hold stage puts in front of a scan input, but not through an unlisted
one. The distance rule
can't hold once clusters are in use, so it becomes figures of what is left of the fabric: free cells by type and
clock, and the largest distance from a standard cell to a free flop, to a free NAND2 and to a free BUFx2. On release
2.2 these are 33.9, 26.7 and 16.6 um (16.0, 16.0 and 16.6 um on release 2.1), the first two near the guard's
clusters, and 150 free flops remain on ``core_clk``.

Release 2.1's four-state netlist removes every cell named ``spare_*``, which would remove the guard. Release 2.2's
(``make marker-fourstate-netlist``, ``eco/marker_guard/without_free_spares.tcl``) removes only the free spares and
keeps the tie nets that still drive constant inputs.

A phase at the end of the main bench's ``core_reset`` run, in the release 2.2 bench patch, proves the change. After a
core reset, and again after a lane reset, it applies a marker that begins with level-0 symbols while a lane has popped
fewer than 15 symbols, with lane data that matches the marker's tail early. It checks that no lane matches before 16
real symbols and that lock comes at the right alignment. The main bench already has the twelve runs that sign-off
allows, so the case is a phase of an existing run, where gate-level simulation and the mutants reach it. The phase
must fail on release 2.1's RTL (``make marker-bench-released``). A unit bench of the patched ``lane_deskew``
(``make marker-unit-bench``) runs with its mutants (``make marker-unit-bench-bad``) in CI.

The hand-off of a metal-only change names its masks. ``make mask-list`` (``scripts/mask_list.py``) compares the GDS of
releases 2.1 and 2.2 layer by layer, lists the layers that differ and fails when a layer below M1 differs.
``make mask-list-bad`` adds an SLVT shape over one flop of release 2.1's GDS and passes only if the mask list then
fails on SLVT alone.

``make signoff-marker-guard`` builds release 2.1 and the ECO from a clean checkout, signs off release 2.2 and runs its
own checks. Releases 1.0 to 2.1 rebuild unchanged.

Power recovery compact_lp (release 2.3)
---------------------------------------

The modem sits in a subsea repeater whose power feed every channel shares, so after die area the block's next price
is its power. Release 2.2 signs off at 81.02 mW at SS on the sign-off workload, an estimate. Release 2.3 is a new mask
set of the compact die that brings the block to 70.0 mW or less on the same workload, corner, period and SRAM
estimates. It keeps release 2.2's function, outline, pins and pin order, SRAM places and power grid, and a complete
spare fabric. Base layers may change. Release 2.2 stays released and buildable.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off adds the specification's SRAM estimates (2 mW for each 256x32 and 3 mW for the 256x64, 19 mW in all) to each
macro's own Liberty power. Both macro views charge 1.345 pJ on every rise and every fall of ``clk``, enabled or not,
and every SRAM clock is the ungated ``core_clk``. At 1.0625 GHz that is about 2.86 mW a macro, 25.7 mW for the nine,
which is more than the combinational logic takes. The standard cells leak about 2.7 mW at SS and the macros 1.2 mW.

.. list-table:: Release 2.2 at SS on the workload (own breakdown, ``make power-baseline``; SRAM rows are estimates)
   :header-rows: 1

   * - Part
     - mW
   * - SRAM clock pins
     - 25.72
   * - SRAM estimates of the specification
     - 19.00
   * - SRAM leakage and other pins
     - 1.20
   * - Clock-tree buffers
     - 5.60
   * - Clock gates and clock wires
     - 3.00
   * - Register clock pins
     - 5.04
   * - Register data
     - 4.07
   * - Combinational logic
     - 16.63
   * - Hold buffers
     - 0.56
   * - Spare cells
     - 0.21
   * - Total (sign-off: 81.02)
     - 81.02

A traceback bank is accessed on about 24 of every 68 cycles (16 writes and 32 traceback reads per 64-symbol
segment, shared between the two banks), and the coefficient SRAM only on copies and host accesses. Gating each
SRAM's clock with its own chip enable therefore removes about two thirds of the traceback banks' clock-pin power and
nearly all of the coefficient SRAM's, about 18 mW by these views. A compiled SRAM that gates its clock internally
would show less, so the SRAM part and the standard-cell part are reported apart, and the SRAM part is named an
estimate from the macro views.

The lane pipelines, storage, configuration, coefficient and reference registers and the LMS engine are already
behind clock gates. The registers still behind feedback muxes hold 0.80 mW of clock-pin power in all, and the
always-clocked ones 0.23 mW, so no register group is worth the 0.5 mW that would justify more gating. Hold buffers
are not a lever either, since release 2.1's hold scheme lands at 5 ps only with the margins that it has.

SRAM clock gates
~~~~~~~~~~~~~~~~

The power patch (``flow/compact_lp/power.patch``, over release 2.2's patched copy) puts the project's
``clock_gate`` in each SRAM wrapper, with its enable on the macro's chip enable and its test enable on ``scan_en``,
so that scan shift clocks every macro as before. The macro then sees a clock edge only on the cycles that read or
write it. Its read port then holds the last word on the other cycles, where the view returned unknown data, and
release 2.2's main bench passes every run on the patched copy (``make lp-bench``). ``make lp-src`` writes the copy in the build folder, and its
synthesis with release 1.1's settings is both the netlist of the layout and the reference of equivalence.

In the layout each SRAM gate stands beside its macro's clock pin, outside the macro. The tree builder takes the
gate's clock pin as a sink of ``core_clk``, and the macro's pin is held off the tree until the tree is built, as the
release does with its SRAM pins. An x1 gate takes about 150 ps to charge the macro's 25 fF pin at SS, so each SRAM
gate is sized to ICGx4 in SLVT, like the tree's buffers (about 53 ps). After the tree the macro joins its gated net
again, and its branch, headed by the gate's clock pin, is balanced as the release balances an SRAM's leaf buffer:
buffers go ahead of the gate while the macro's clock arrives 12 ps or more before the arrival at three quarters of
the registers of ``core_clk``. A gate whose macro would still be late moves up the tree first.

Cell levers and the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resynthesis of the patched copy holds about 1,500 more cells than release 2.2's netlist, so a lever compared
against release 2.2 would carry that difference. Each lever is judged at the stage where it acts, with the workload's
activity, against a reference that differs from it in that lever alone: for the SRAM gates, release 2.2's
resynthesis without the power patch through release 2.1's flow to global route (``make lp-ungated-grt``), and for
cell-level changes, release 2.3's netlist through release 2.1's flow with only the SRAM gates' tree hooks
(``make lp-ref-grt``). The run record (Power recovery compact_lp) holds the lever table.

Setup and hold
~~~~~~~~~~~~~~

Release 2.3 keeps 27.3 ps of setup at sign-off, release 2.1's measured cost of a spare gate 16.2 um from its net, so
that a later metal-only change still has the margin that release 2.1 planned for it. Routed setup has come out 20 to
25 ps better than at global route, so setup is repaired to a 20 ps margin at the tree and at global route. Hold keeps
release 2.1's scheme (14 ps after global route, then the Vt-swap pass to 6 ps) and at least 5 ps at sign-off in both
modes at every corner. The ``core_clk`` tree stays SLVT.

Layout, checks and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's locked floorplan files build the floorplan from the new netlist (outline, pin places and order, SRAM
places, power grid), and release 2.1's stages follow: the spare fabric after global placement (``spares.tcl``, the
16.2 um reach, ungated spare flops in every domain), the tree, hold repair at global route, the capped detailed
route and the Vt-swap pass. The fabric is complete again, because the guard is now ordinary synthesized logic, and
the 13 scan chains are by domain as before. The flow variant is ``compact_lp`` (``flow/compact_lp/``), and the layout
that is signed off is ``compact_lp_vt``.

The sign-off configuration is ``signoff/kearsarge_rx_compact_lp.toml`` (name ``kearsarge_rx-compact_lp``), with the
locked limits and the goals ``die_area_um2`` at most 24,000, ``hold_slack_ns`` at least 0.005, ``setup_slack_ns`` at
least 0.0273 and ``power_mw`` at most 70.0. It sets no ``[power]`` key beyond the locked limits, so the figures
compare with release 2.2's. ``[frozen]`` starts from release 2.0's floorplan database and keeps ``ports``, ``pins``,
``pin_order`` and ``outline``. The own checks of releases 2.1 and 2.2 that apply run on the layout (``make
own-signoff-compact-lp``): scan shift through the 13 chains, the Gray buses at SS and FF, insertion and skew per
clock, the SLVT share, utilization at the floorplan (about 67%, release 2.3's synthesis and the fabric in release
2.0's core), the spare check with release 2.1's full rules and its bad cases, and the four-state RTL and netlist
without the spares. A unit bench of both wrappers (``make lp-unit-bench``) checks that each macro's clock pulses on
exactly the enabled and scan cycles, with its mutants in CI. Release 2.4 is built and signed off by the same flow
and checks (section Relock mend).

Relock mend (release 2.4)
-------------------------

Release 2.4 is release 2.3 with one change to ``lane_deskew``: a flush empties the lane's deskew FIFO and then drops
the words that wait in its elastic buffer, so that the lanes relock on the next training marker whatever they held at
the loss (section Deskew and lock). It is a new layout of release 2.3's flow, from synthesis up, with a routed ECO
(``flow/compact_lp/eco.tcl``) ahead of the Vt-swap pass and the same sign-off configuration, goals and frozen items.

In releases up to 2.3 the flush clears only each lane's match, so a lane keeps the symbols that it had queued, and
search, which pops one symbol a core cycle while the lane delivers one a nanosecond, drains them only at the core rate
less the symbol rate: 24 symbols take about 24 us at 1.001 GHz and about 0.4 us at 1.0625 GHz. A marker sent in that
time can reach a lane that had waited far ahead outside the window, so with those releases the link should wait that
long after a loss before it sends the next marker.

The mend is ``flow/compact_lp/relock.patch``, applied after the power patch by ``make lp-src``. The FIFO's word
pointers, half select and count are cleared by ``flush`` as well as by reset. A new flop, ``discard``, is set by
``flush`` and cleared in the first cycle in which the elastic buffer shows no word. While it is set the lane reads the
buffer on every cycle that it shows a word and writes nothing into the FIFO, and neither an overflow nor a symbol for
``advance`` can be signalled. The history of the marker detector and release 2.2's pop count are kept, so a match
after a flush still compares 16 symbols that the lane has received. The mend adds one flop and a few gates a lane.

The main bench adds a case that fails on release 2.3, as two phases of its ``sticky_lanes`` run: a loss by overflow
with the lanes locked 16 symbols apart, then markers within the window soon after the loss, once at 1.0625 GHz and
once with ``core_clk`` at 0.998 ns, near the symbol rate (Kearsarge-RX verification, section Release 2.4). The
layout, the checks and the sign-off are release 2.3's (section Power recovery compact_lp), and ``make
signoff-compact-lp`` builds release 2.4 from a clean checkout and runs its sign-off.
