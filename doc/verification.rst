Kearsarge-RX verification
=========================

Two self-checking testbenches run on the RTL under Verilator, and sign-off runs both on the netlists too. The main
bench checks the datapath bit for bit against the reference model. The control bench checks registers, AHB responses
and resets on a clean channel, where the default kernel set must decide exactly the sent symbols. Both were written
from the specification and the interface document, not from the RTL.

Reference model and cases
-------------------------

``model/kearsarge_model.py`` follows the specification's formats and stage latencies: the FFE and Volterra terms, the
MLSE with its tie rules, segment traceback, LMS with its 11-symbol update latency and set tags, and kernel-set
switching. ``model/make_cases.py`` writes ``tests/cases/<run>/`` with the lane word streams (preamble, marker, per-lane
skew, ISI channel and noise), the SRAM image, the expected decision groups, coefficient readback and the expected
switch and LMS symbols. ``make model-check`` runs the model's own checks and regenerates the cases, which must equal the
committed ones.

Main bench
----------

Every valid decision group is compared in order with the model, and the first group of each lock must be symbol 0
after its marker. The bench never searches for an alignment.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - sustained traffic at nominal lane clocks with LMS on, throughput over the steady-state window
       (``FIGURE throughput_mbps``), LMS frozen at a segment boundary, 64 coefficients read back
   * - ``ppm_fast``, ``ppm_slow``
     - all lanes at +200 ppm or -200 ppm with their own phases and wander, skews up to 16 symbols apart
   * - ``lane_offset``
     - one lane 2% fast, then one 2% slow: loss of lock with ``STICKY.overflow``, relock from symbol 0
   * - ``switch``
     - loads timed mid-traffic, ``SWITCH_SYMBOL`` against the case, decisions across the switch
   * - ``hreset``
     - ``hresetn`` alone during a copy with LMS on, decisions unbroken, first access after release
   * - ``spread``
     - noise that drives branch metrics to saturation and the state-metric spread to its bound of 255
   * - ``pause``
     - all lane clocks paused 12 ns (no loss) and 48 ns (loss with ``STICKY.dry``, relock)
   * - ``lane_reset``, ``core_reset``, ``all_reset``
     - each reset for 32 ns in mid-traffic, and all together, with an access right after and relock

Control bench
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``registers``
     - reset values, read-write and write-one-to-clear fields, every ERROR case, single-half window writes, a stopped
       core clock while the lanes run
   * - ``window``
     - 120 random single-half writes in any order, window traffic during copies
   * - ``first_access``
     - a NONSEQ transfer in the first cycle after ``hresetn`` rises, and after each other reset
   * - ``lane_reset``, ``core_reset``, ``hclk_reset``
     - each reset alone in mid-traffic, with the effects the specification gives, and the recovery after a core reset
   * - ``core_reset_sweep``, ``core_reset_copy_sweep``
     - ``core_rst_n`` in each hclk cycle of a waiting transfer, alone and during a copy
   * - ``min_resets`` (two seeds)
     - every reset at 32 ns, alone and together, from a random start state
   * - ``handshake_sweep``
     - resets at each core cycle of a handshake and at eight phases of a lane clock
   * - ``second_load``
     - a second load of a lane whose switch is pending

Other checks
------------

``make fourstate`` runs the design in Icarus with four-state values and fails if ``hreadyout``, ``hresp``,
``dec_valid``, or ``dec_data`` while valid, is ever unknown after reset. ``make fourstate-bad`` shows it failing on a
copy whose request toggle has lost its reset. Coverage and mutants are judged by ``signoff`` over both benches.

Sign-off also runs the main bench on the synthesized and the final netlist, from three random start states and from
all ones. The bench judges its outputs only once the first core reset has acted, eight core cycles into it: before
that a netlist may start anywhere, and the first runs from all ones failed on ``dec_valid`` high in the first
nanosecond.

``make scan-sim`` writes the layout's netlist, builds cell models from the kit's Liberty functions (the clock gate and
SRAMs from ``tb/models``), and shifts random data through all 13 chains in Icarus with ``scan_en`` and ``scan_mode``
at 1, checking each bit at ``scan_out`` once it has passed the whole chain. ``make scan-sim-bad`` shows it failing on
a copy in which chain 6 skips a flop. On the global-route database of commit 98e4e37 it failed on chain 0: the net that
``scan_out[0]`` left when the chains were stitched again kept the port's name, and the written netlist joined it to
the port. The final stage now renames such nets (``flow/final_pre.tcl``).

Mutants that survive
--------------------

Of the 50 drawn, four survive. One flips bit 24 of ``SWITCH_SYMBOL``, which only a switch after 2^24 symbols in one
lock could show. Three change nothing at the ports: a stale symbol marked valid one advance early in lane 3's stage 3
or lane 1's stage 8, whose error no LMS slot and no drained segment ever uses, and traceback bank reads outside a job,
whose data no job uses. Runs with lane pauses after each of the first 14 symbols gave the same ``dec_data`` stream and
AHB responses with and without each of the three. The catch of the write-pointer mutant in ``registers`` depends on the
lanes' skews, and was seen with the default seed only.

Release 1.1
-----------

The benches of release 1.1 are the released ones with the patch ``eco/sticky_lanes/tb.patch``, built on the patched
copy of the RTL by ``make sticky-bench`` and ``make sticky-ctrl-bench``. The release 1.0 runs are kept, and two of
the control bench's runs expect the lane fields in ``STICKY`` where they read a whole word (``registers`` after the
lanes ran dry, ``lane_reset`` after two losses). The main bench's new runs relock on the ``lane_offset`` case and
read ``STICKY`` after each loss, with bit 2 and bits 31:12 required to read 0.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``sticky_stop0`` to ``sticky_stop3``
     - lane k stopped alone with the lanes 13 symbols apart: ``overflow``, ``overflow_lane`` the earliest lane,
       ``empty_lane`` lane k
   * - ``sticky_slow0`` to ``sticky_slow3``
     - lane k 2% slow alone: the same reading, the slow lane in ``empty_lane``
   * - ``sticky_fast``
     - lane 2 at +2%: ``overflow_lane`` lane 2, ``empty_lane`` the latest lane
   * - ``sticky_pause``
     - all lane clocks paused 48 ns, twice, with two lanes tied latest each time: ``dry``, ``empty_lane`` the lanes
       that ran out
   * - ``sticky_lanes``
     - all of the above in one run, the run that sign-off takes, since its main bench has room for one more
   * - ``sticky_w1c`` (control)
     - losses that set every lane field, checked exactly after each, then writes of 0 and of the reserved bits, and
       each of the 11 bits cleared alone
   * - ``sticky_clear_event`` (control)
     - 64 clears swept across a loss, each reading either the whole loss or 0
   * - ``sticky_resets`` (control)
     - lane resets, restarts in search and a core reset after a loss, each leaving ``STICKY`` at 0

``make sticky-bench-released`` and ``make sticky-ctrl-bench-released`` build the same benches on the released RTL and
pass only if every new run fails there. These benches never reach a loss before the lock has waited once, and
``sticky_clear_event`` judges the lane fields against bits 0 and 1, so a ``starved`` register kept out of lock, or a
clear that wins over an event in every bit, would pass them.

Two unit benches cover both. ``make sticky-unit-bench`` builds them with Icarus on the patched ``deskew_ctrl`` and
``ahb_regs``. The ``deskew_ctrl`` bench drives the lane flags directly and compares ``sticky_set``, ``locked`` and
``advance`` in every cycle with a reference taken from section Loss-of-lock status of the specification. Lock is lost
in a cycle without an advance, in an advance cycle after waits, before the lock has waited (in its first cycle too),
in a second lock after a loss that named a lane, and after a core or lane reset in mid-lock, and each lane overflows
alone. 20,000 cycles of random traffic follow (184 locks, 169 losses, 6 of them before a wait). The ``ahb_regs``
bench raises each of the 11 ``STICKY`` bits in exactly the core cycle in which its W1C clear takes effect, taking
that cycle from the bridge's write strobe, and the bit must stay set. An event one cycle earlier must be cleared, and
so must a bit cleared without an event. ``make sticky-unit-bench-bad`` applies each sed script in
``tests/cases/sticky_unit`` to a copy of its module and passes only if every run ends with ``BENCH FAIL``. The 11
mutants keep ``starved`` out of lock or load it in advance cycles, take ``empty_lane`` from the loss cycle alone or
from ``starved`` alone, leave ``overflow_lane`` ungated or reversed, let the clear win in every bit or in bits 11:4,
drop the reserved bit from the clear or the read-back, and keep ``STICKY`` through a core reset. Every one fails.
No case has a lane reset and an overflow in the same locked cycle, whose outcome the specification does not give.

``make fourstate-netlist`` runs the four-state bench on a routed netlist. Flops without a reset that are still
unknown when the bench starts judging get drawn values, and a second run the inverse of each, and both runs must pass
with the same control outputs; with every such flop left unknown, Icarus reads a reload of ``symbol_count`` in the
traceback as unknown (``q | ~q`` after gate mapping) and ``dec_valid`` never becomes known. Flops with a reset are never
drawn. ``make fourstate-netlist-bad`` shows it failing on a netlist whose request toggle has lost its reset.

Release 2.2
-----------

The main bench of release 2.2 is release 1.1's with the patch ``eco/marker_guard/tb.patch``, built on the patched copy
by ``make marker-bench``. Sign-off allows only the twelve runs that the bench already has, so the proving case is a
phase at the end of ``core_reset``, where gate-level simulation and the mutants reach it. Every other run is unchanged.

.. list-table::
   :header-rows: 1

   * - Phase
     - What it shows
   * - after a core reset
     - the lane clocks stop inside the reset, firmware applies marker ``9be70000`` (eight level-0 symbols first), and
       each lane then gets only the marker's 8-symbol tail and stops. No lane may match, so ``STICKY`` must read 0.
       The whole marker and its data follow, and 64 or more decision groups must be right
   * - after a reset of lanes 0 and 2
     - the two lanes are reset in mid-traffic and marker ``6b9f6000`` (six level-0 symbols first) is applied while
       lanes 1 and 3 keep their history. The lanes must lock on the whole marker, at the alignment that gives the
       expected decisions

On release 2.1's RTL the first case locks on the tail and loses lock (``STICKY`` reads ``00000f09``), and the second
locks lanes 0 and 2 sixteen symbols out of step, so that 64 of 65 decision groups differ. ``make
marker-bench-released`` builds the release 2.2 bench on release 2.1's RTL and passes only if ``core_reset`` fails in
this phase while the other eleven runs pass. The phase adds about 0.1 s to the run (0.45 to 0.51 s for 6 us
simulated).

The main bench can't see ``matched`` and can't hold a lane at exactly 14 or 15 popped symbols, since the lane reset's
synchronizer drops a varying number of words after the clocks resume. The unit bench of ``lane_deskew`` covers the
boundary. ``make marker-unit-bench`` builds it with Icarus on the patched module and checks ``matched``, ``empty``,
``read`` and the stage-0 symbol in every cycle against a reference taken from the specification (section Metal-only
ECO marker_guard): markers with one to fifteen leading level-0 symbols after a reset of the lane (the module has one
``rst`` for both resets), a match on the 16th pop and none before, idle cycles that count for nothing, a reset in
mid-count and after saturation, long runs of pops, the default marker, ``flush`` and ``locked`` dropping the match,
and random traffic against the reference. ``make marker-unit-bench-bad`` applies each of the 19 sed
scripts in ``tests/cases/marker_unit`` and passes only if every run ends with ``BENCH FAIL``. They change the count's
width, its saturation value (14 or 16), its clear, what it counts (advances, cycles, reads), the gating term, and the
detector's levels and history order. Every one fails. ``make marker-unit-bench-released`` shows the bench failing on
release 2.1's module. The lane-reset clear of lanes 1 and 3 is reached only through the core reset in the main bench,
and in the unit bench, which has one lane.

``make marker-guard-bench`` runs the guard netlist of one lane, in the fabric's cell types with the platform's cell
models, against the rule for 20,000 cycles of random pops and resets. ``make marker-guard-bench-bad`` fails on a
mutant of it. Sign-off's ``equiv`` proves the final netlist against the patched resynthesis.

Release 2.4
-----------

The main bench of release 2.4 is release 2.2's with the patch ``flow/compact_lp/relock_tb.patch``, built on the patched
copy by ``make lp-bench``. Sign-off allows only twelve runs, so the relock case is two phases at the end of
``sticky_lanes``, after its loss readings, on the ``lane_offset`` case. Every other run is unchanged.

Each phase ends the lock before it by a 60 ns pause of every lane clock, locks afresh from search with lane 1 16
symbols ahead of lane 2 and 15 ahead of lanes 0 and 3, and measures the latency from the latest lane's symbol 0 at the
pins to the first decision group. Lane 3 then stops until lane 1's overflow ends the lock (``STICKY`` must read
``00000823``) and runs again 20 ns after it stopped, firmware clears the bits that it read, and the lanes carry fill.
The markers then reach every lane's pins in the same lane cycle, within one symbol. The phase passes when 300 groups
from symbol 0 are right, no group comes while no lock is expected, the lock holds with ``STICKY`` at 0 and
``STATUS.locked`` high, and the relock's latency exceeds the fresh lock's by no more than two core cycles and 0.15 ns
of lane wander. The groups of the first 300 must also not leave in more consecutive cycles than a fresh lock allows
(40 at 1.0625 GHz, no bound near the symbol rate).

.. list-table::
   :header-rows: 1

   * - Phase
     - ``core_clk``
     - Markers after the stop
     - Release 2.3 (``make lp-bench-released``)
     - Release 2.4
   * - 1
     - the run's period, 0.94118 ns
     - 20 ns
     - locks, first group 7.4 ns later than at the fresh lock (limit 2.0), 118 groups in consecutive cycles
     - 0.8 ns later, 18 consecutive
   * - 2
     - 0.998 ns, set in the pause before the phase
     - 1,020 ns
     - no decision group within 1.5 us, ``STICKY`` ``00000043`` (locked with full FIFOs, then lost by overflow)
     - 0.6 ns later

The latencies come from seed 1 and were the same with seeds 2, 3 and 7 and with every flop starting at 1. The core
period is 0.998 ns, not 0.999, because the clock generator's half period falls on the 1 ps grid, where 0.999 ns would
run at the symbol rate itself. ``make lp-bench-released`` builds the same bench on release 2.3's function and passes
only if ``sticky_lanes`` fails in the relock case while the other eleven runs pass, and it runs in CI. The phases add
about 4 us of simulation and 0.35 s to the run. The lane phases are not varied at the top level.

The mended ``lane_deskew`` has a unit bench of its own, ``flow/compact_lp/lane_deskew_unit_tb.sv`` (``make
relock-unit-bench``, Icarus, 6 s), written from the specification. It compares every port on every cycle with a
reference model, and drives the elastic buffer at the core rate, near the symbol rate and in bursts, with two cycles
of synchronizer delay and up to eight words waiting at a flush. Its directed cases are a loss by overflow and relock,
a full FIFO on both parities, a marker swept from inside the FIFO through the dropped words to past the discard (195
placements), a match window across a flush, a second flush 1 to 24 cycles after the first, a dry loss, a flush with
``locked`` high and a reset during the discard, followed by 30,000 random cycles (seed 1). A marker whose symbols
arrive while the lane discards is dropped with them, and the lane matches the next whole copy. The bench reads the
flush cycle by the normal rules (a word read in it is dropped, since the flush clears the count), and a flush in the
cycle that would clear the discard keeps it set; the specification states neither.

.. list-table:: Unit bench of the mended ``lane_deskew``
   :header-rows: 1

   * - Target
     - Result
   * - ``make relock-unit-bench``
     - BENCH PASS, 231 matches, 188 locks, 292 flushes with words waiting; also with seeds 2 to 9
   * - ``make relock-unit-bench-bad``
     - all 12 mutants in ``tests/cases/relock_unit`` fail (flush keeping the count, pointers or half select, the
       discard never set, not read, held one cycle or cleared without a word, the FIFO written or a symbol signalled
       during it, the history or pop count cleared by the flush)
   * - ``make relock-unit-bench-released``
     - fails on release 2.3's module from the first flush on (20 errors), as it must

Four further mutants pass and were not kept, because they are equivalent: the overflow left unmasked during the
discard and a pop gated by it (the FIFO is empty then), the discard cleared by ``~read`` (``read`` equals
``word_available`` then), and the discard left out of reset (the buffer shows no word in the first cycle after a
reset). Release 2.2's unit bench fails on the mended module, because its reference keeps the FIFO through a flush.
All three targets run in CI. The other three lanes are inputs of the bench, not lanes, and the buffer model stalls
its writer when full where the elastic buffer would overflow.
