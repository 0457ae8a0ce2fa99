Design review
=============

The plan was reviewed against the requirements before design work began, by readers who had no part in it. Each
finding below came with a concrete failing case. A second reading of the plan added the cases S1 to S5. The plan and
this specification have been changed for every finding, and each row names the test or run that covers it. A run
named *bench* is a run of the main testbench, and *ctrl* one of the control testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The low half of a row was held until the high half was written, so a write of h0 and h1 alone committed
       another profile's low half.
     - serious
     - Every window write is a read-modify-write of the 64-bit row, and only word transfers are accepted.
     - ctrl ``registers``, ``window``
   * - O2
     - A kernel-set copy during traffic mixed old and new taps over several symbols and had no single switch symbol.
     - serious
     - Shadow set, one switch symbol at a segment start, references switched with that symbol, LMS terms of the
       old set dropped by the set tag, switch symbol latched in ``SWITCH_SYMBOL``.
     - bench ``switch``
   * - L1
     - Lanes at opposite ends of 200 ppm slipped against each other and overflowed within 100 us.
     - serious
     - The lane clocks share one mean frequency, as the integration notes state. A full buffer, an overflow or a dry
       FIFO while locked is a loss of lock with a sticky bit.
     - bench ``ppm_fast``, ``ppm_slow``, ``lane_offset``
   * - L2
     - The first AHB transfer after ``hresetn`` met a slave still held by a synchronizer and was lost.
     - serious
     - ``hresetn`` is timed as an hclk input and used directly in the hclk domain.
     - ctrl ``first_access``
   * - L3
     - ``hresetn`` alone changed quasi-static configuration under the running core.
     - serious
     - The core keeps a working copy loaded only through the handshake. Clock-gate enables come from core_clk
       registers.
     - bench ``hreset``
   * - L4
     - An AHB access in flight at ``core_rst_n`` ended OKAY with stale data.
     - serious
     - A waiting transfer ends with ERROR, and core-side accesses get ERROR until the core is out of reset.
     - ctrl ``core_reset``, ``core_reset_sweep``
   * - L5
     - The first traceback job after reset decoded a segment that was never written.
     - moderate
     - Decisions leave only from jobs whose earlier segment was written in this lock.
     - four-state simulation, bench ``workload``
   * - L6
     - Squared 8-bit branch metrics saturated at 16 LSB of error, making all metrics equal on noisy samples.
     - moderate
     - The square is scaled down by 64 (error scaled by 8), and state metrics are two bits wider.
     - bench ``spread``
   * - B1
     - The die estimate left out the SRAM hold buffers and assumed cells smaller than the kit allows.
     - serious
     - The die follows from the first synthesis at 56% utilization.
     - synthesis and floorplan run
   * - B2
     - A 10 um channel between a lane's banks could not hold its traceback logic and hold buffers.
     - serious
     - Reversal buffers move to the corridor, channels are about 12 um.
     - placement density and global-route overflow
   * - B3
     - An add followed by a compare put two carry chains in series in the add-compare-select loop.
     - serious
     - Pairwise branch-metric differences are registered a stage early, so each compare is one carry chain.
     - placed timing at SS, worst ACS path
   * - B4
     - SRAM clock-to-output and four pointer steps in one cycle.
     - serious
     - The read word is registered and its pointers are followed in the next cycle.
     - placed timing at SS through the traceback
   * - B5
     - The FFE adder tree missed the cycle at 12 taps.
     - moderate
     - The tree ends in carry-save form, and the final add is in the rounding stage, sized for 14 operands.
     - synthesis and placed timing at ``FFE_TAPS`` = 12
   * - B6
     - In the south row the SRAM read pins faced the closed end of the channel.
     - minor
     - South pairs stand ``R180`` then ``MX``.
     - floorplan check, pin access at global route
   * - S1
     - The plan gave two rules for single-half window writes, one of which silently kept the old half.
     - serious
     - Only the read-modify-write rule stands. Each 32-bit word is writable alone, in any order.
     - ctrl ``registers``, ``window``
   * - S2
     - After a relock the pipeline still held symbols from before it, which could leave as the first valid groups.
     - serious
     - The pipelines drop their contents on a return to search, a ``first`` flag travels with symbol 0, and packing
       and segment counting restart with it.
     - bench ``lane_offset``, ``pause``
   * - S3
     - A second load before the switch could switch in a mixed kernel set.
     - serious
     - A load cancels the lane's pending switch before its first shadow write, and arms it again only when the whole
       set and its references are in place.
     - ctrl ``second_load``
   * - S4
     - The plan did not say what a core reset does to the working configuration and active coefficients.
     - moderate
     - Both return to defaults, and ``HSTATUS.core_reset_seen`` tells firmware to apply and load again.
     - ctrl ``core_reset``
   * - S5
     - A FIFO that runs dry was called a loss of lock, although the latest lane's FIFO is empty once in 17 cycles.
     - serious
     - Running dry is an empty FIFO for more than 16 consecutive core cycles.
     - bench ``pause``

Release 1.1, ECO sticky_lanes
-----------------------------

The ECO that adds the lane fields of ``STICKY`` changes the architecture, so it had a review of its own. A reader who
had no part in it was given the requirements and the plan with its ECO section, and worked cases against the released
RTL, documents and run records. The specification has been changed for every finding (sections Loss-of-lock status and
Changes in release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the lanes locked 16 symbols apart, the latest lane stops. ``advance`` stops, and the earliest lane, at 20
       to 22 of its 24 symbols, overflows about six cycles later, while dry needs 17 empty cycles. Overflow and dry
       bits per lane would name only that healthy lane and not the stopped one. A lane at -2% ends its lock the same
       way.
     - serious
     - Bits 7:4 (``overflow_lane``) name the lanes that overflowed and bits 11:8 (``empty_lane``) the lanes that the
       lock last waited for, whose FIFO was empty in the latest locked cycle without an advance, up to and including
       the cycle of the loss. This names a stopped lane and also a slow one, whose FIFO runs empty only in the odd
       cycle in which the lock waits for it and is seldom empty in the cycle of the loss itself. The specification
       tables what each fault reads.
     - bench ``sticky_stop0`` to ``sticky_stop3``, ``sticky_slow0`` to ``sticky_slow3``, ``sticky_fast``,
       ``sticky_pause``
   * - E2
     - The ECO's route would move 1.0 wires on a layout with a few picoseconds of hold margin, and nothing timed them
       again. New clock, SE and SI pins change the leaf, ``scan_en`` and chain nets, and the router's repair passes rip
       up their neighbours. A reroute of this design has already turned a scan step from +5.1 ps to -3.4 ps of hold
       (run record Closure, section Scan ports and the ECO).
     - serious
     - Only nets whose pins changed or moved are routed again, with every other net held, and a net on which the
       router stops with DRT-1231 is released and routed again by script. The Vt-swap pass runs again after the
       route, and hold, signal slew and clock-pin slew are checked in both modes at SS, TT and FF before the GDS is
       written. A 1.0 cell resized or swapped is listed by name in the ``[frozen]`` exceptions.
     - the ECO stage's run record (cells added and removed, nets routed again, worst hold and slew before and after),
       sign-off of ``kearsarge_rx-sticky_lanes``
   * - E3
     - The 16 new flops on one clock leaf would give it 56 registers against the leaf rule's 40 and add about 40% to a
       full leaf's pin load, so its slew would rise past what the rule allows.
     - moderate
     - The new flops, 20 in the change as built (16 for the register fields and 4 for the lanes that the lock last
       waited for), are spread over existing leaves chosen by load, each kept within 40 registers and 28 ps of
       estimated slew.
     - clock-pin slew of the sign-off of ``kearsarge_rx-sticky_lanes``, leaf loads in the ECO stage's run record
   * - E4
     - The scan shift simulation read the 1.0 chain list, while core chains grow by the new flops, so it would compare
       ``scan_out`` too early or judge the 1.0 netlist.
     - minor
     - The ECO stage writes its own chain list, and the scan shift simulation runs on the ECO netlist with it.
     - ``make scan-sim`` on the ECO database with its chain list (in ``make own-signoff-sticky``), and its bad case
       ``make scan-sim-sticky-stale``, which runs the release 1.0 chain list on the ECO netlist and must fail

The reading also found that an event in the cycle of its clear keeps the bit, and that a restart in search, a lane
reset and a core reset set no new bit, since every new bit is set only while locked. The control bench runs
``sticky_w1c``, ``sticky_clear_event`` and ``sticky_resets`` cover the new fields' clear, an event in the cycle of a
clear, and each reset.

The register of waited-for lanes (``starved`` in ``deskew_ctrl``), which the fix of E1 needs, came after this reading.
A probe of the first patched RTL, in which ``empty_lane`` was taken from the cycle of the loss, ran one lane 2% slow
at three lane spacings and found the slow lane's FIFO empty in that cycle in none of its 12 runs, so a slow lane was
never named (the probe is not kept in the repository).

We read that register afterwards, in the patched ``deskew_ctrl`` and against the flags that ``lane_deskew`` gives
it. ``has_symbol_next`` is true exactly when a FIFO will hold a symbol in the next cycle (a symbol written now, more
than one held, or one held and not popped), so a locked cycle without an advance always has at least one FIFO empty,
and ``starved`` then takes exactly those lanes. It is cleared in every cycle out of lock, so each lock starts with no
lane named, and a lane reset, which drops the lock, clears it as well. A dry loss comes after 16 locked cycles with
the lane empty, none of them with an advance, so the dry lane is always in ``empty_lane``. The reading found no
fault. The unit bench of ``deskew_ctrl`` (Kearsarge-RX verification, section Release 1.1) runs each of these cases.

Release 2.0, derivative compact
-------------------------------

The derivative changes the outline, so its plan had a review of its own. A reader given the requirements and the
whole plan with its derivative section recomputed the outline, density, corridor, pin, route, run-time and memory
figures. The specification has been changed for every finding (section Derivative compact).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The requirements fix 56% starting utilization at RTL freeze, and the released floorplan check holds every
       layout to 56 +- 1%, so a derivative at about 66% fails it, while "every other target held" hid the change.
     - serious
     - The outline is stated as the one requirement that the derivative changes, by design, with 1.0 and 1.1
       keeping theirs. The floorplan check reads the variant's typed die and utilization (``FLOORPLAN_DIE``,
       ``FLOORPLAN_UTILIZATION``) and is unchanged for the release. The locked goal of 28,238 um2 still holds for
       the derivative, beside its own goal of 24,000 um2.
     - ``make check-floorplan-compact`` (65.28%, die 182.952 x 130.680 um) and ``make check-floorplan-compact-bad``
       (the derivative's check fails on the 1.0 floorplan, the release's check on the derivative's), the floorplan
       part of both in CI (``make ci-compact-floorplan``), and sign-off's goals on the derivative's die
   * - D2
     - On the 0.27 um row and 0.054 um site grid with the 1.08 um margin, 66% of the cell and SRAM area needs 478
       rows and gives a die of 24,106 um2, over the goal. Changing the released script's rule would also put 1.0's
       byte-for-byte rebuild at risk.
     - serious
     - ``flow/compact/floorplan.tcl`` types the die from the goal, 476 rows, the largest 1.4:1 die under 24,000 um2.
       Utilization is the result (65.29% at the floorplan with the 1.1 synthesis). ``flow/floorplan.tcl`` is
       unchanged.
     - the floorplan log (die 182.952 x 130.680 um, 23,908.2 um2), ``make check-floorplan-compact``, and sign-off's
       ``die_area_um2`` goal
   * - D3
     - Outside the SRAMs and halos the cells fill about 68% at the floorplan and 72% at the end, so there is no
       spare area to keep the FFEs and the LMS engine sparse; holding them at 1.0's 55% would put the MLSEs, with
       the one-cycle add-compare-select loop, near 85%.
     - serious
     - Density is spread evenly (target 0.70), and padding goes only where pin access was measured to fail: one
       site on each side of seven complex gate types and one on the east side of the scan flops, from the first
       detailed-route pass counted by cell type. The goal stays a goal to be proven by routing, with the fallback
       to the smallest outline that routes clean after three well-founded misses.
     - run record Derivative compact, sections Step 1 to Step 3 (placement picture, violations by unit and by cell
       type)
   * - D4
     - Global route can't see the pin-access failures on M2 that dominate this block: in 1.0 it used 56% of M2 with
       no overflow while detailed routing met 18,462 violations after pass 0, so the first real test would be a
       full route of over an hour and 28 GB.
     - serious
     - A first-pass route (``make compact-route-pass1``, ``-droute_end_iter 1``, passes 0 and 1) on a copy of the
       saved global-route database gates the full route, its violations counted in total, by unit and by cell type
       against 1.0's. The full route is capped at 16 passes and writes its violations after each.
     - run record Derivative compact, sections Step 2 and Step 3 (18,791 and 1,634 violations after passes 0 and 1
       unpadded, 19,192 and 1,433 padded, against 1.0's 18,160 and 1,401)
   * - D5
     - 1.0 and the 1.1 ECO take 4 h 54 min on 8 threads, the derivative about 4 hours more, against an 8-hour
       session, and two detailed routes side by side would need about 56 GB of the machine's 47 GB.
     - serious
     - One detailed route at a time (a lock in the build folder that every detailed-route recipe takes), the
       released chain at its 8 pinned threads, the derivative at 12, every stage a kept make target with hashed
       inputs, a sign-off target per release (``make signoff-1.x``, ``make signoff-compact``), and ``make
       signoff-compact`` from a clean checkout for release 2.0.
     - the derivative's measured route time and peak memory (42.1 minutes and 29.5 GB at 12 threads, run record
       Derivative compact), and the clean-checkout run of ``make signoff-compact`` (2 h 10 min, 28.2 GB at its
       peak, SIGNOFF PASS)

The reader's lesser points are also in the specification: pins are placed against the SRAM places in the released
order rather than scaled with the edge, the derivative's abstract differs in its supply straps and obstructions as
well as its size and pin places (Kearsarge-RX integration notes), and the plan's table uses the 20 flops and 109 gates
that the 1.1 ECO measured.

Release 2.1, spare cells
------------------------

The fabric of spare cells had a review of its own. A reader given the requirements and the whole plan with its
spare-cell section swept grid offsets against release 2.0's macro places and looked up the spare cells' sizes and
delays in the kit's LEF and SS Liberty. The specification has been changed for every finding (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - No 16.2 um grid meets the distance rule. The bank channels are 10 um wide inside their halos, a grid with a
       column in both leaves the east end of the corridor 17.5 um or more from a cluster, and offsets that give
       about 75 clusters leave the lane 0 and lane 2 channels empty, with a point 38.1 um from a cluster.
     - serious
     - After the grid, clusters are added off the grid at the row point farthest from any cluster until every point
       of every row's centre line is within 16.2 um of a cluster's centre, checked exactly by intervals, and the
       cells and area are counted after that. The grid is set so that a cluster centres on each point: four were
       added, one under the coefficient SRAM and three at the east end of the corridor.
     - the spare check on the routed layout (``make spare-check``: 89 complete clusters, largest distance 16.200 um),
       and its bad case with a cluster removed, which leaves 103 cells beyond reach, up to 29.7 um away
   * - F2
     - A spare costs tens of picoseconds, not a few. A gate 16.2 um from its net adds about 2.8 fF of wire on each
       side, so an xp5 gate at SS adds about 35 ps more than one placed beside the path, against +14.2 ps of setup
       in release 2.0.
     - serious
     - The cluster uses x1 gates, the cost is measured for each type at SS (``make spare-cost``: 16.7 to 27.3 ps,
       NAND2x1 the worst) and stated in the specification, and ``make spare-slack`` lists by unit the routed
       endpoints with less setup slack than 27.3 ps, where a change needs new base layers.
     - ``make spare-slack`` on the routed layout (no endpoint under 27.3 ps, worst setup +51.2 ps), in the README
   * - F3
     - A metal-only change can't repair hold the way every layout here has. Releases 1.0 and 2.0 closed their last
       FF hold misses by Vt swaps on clock cells, which change the implant masks, so a later change would meet its
       first picosecond of shift-mode hold with only the cluster's own cells.
     - serious
     - Each cluster holds a BUFx2 as a hold delay, and release 2.1 signs off with a goal of at least 5 ps of hold
       slack in both modes at every corner. The margin is raised where the routed release 2.0 layout showed it
       short: a second shift-mode repair after global route on the scan-enable branches, and the Vt-swap pass to
       6 ps, instead of a higher margin on 11,380 endpoints.
     - sign-off's ``hold_slack_ns`` goal (+6.4 ps at FF in both modes), and the FF hold per mode in the run record
       (+6.39 ps functional; +3.09 ps in shift mode by the flow's own check with ``scan_en`` free, on three chain
       heads timed from scan inputs, traced there to the check's port budget; no register path under +6.39 ps)
   * - F4
     - Clocking spare flops by majority can leave a domain without any. Each elastic buffer's lane-clock flops sit
       beside the deskew FIFO's core_clk flops, so a grid cluster there takes ``core_clk``, and a change on a lane's
       write side would have to move a core flop between chains and clocks. ``hclk`` is exposed the same way.
     - serious
     - Grid clusters take ``core_clk``, each lane clock gets a cluster at its elastic buffer's flop centroid, and
       ``hclk`` two in the AHB bridge. The spare flops are stitched into the chains of their own clocks.
     - the spare check's clusters per clock (``core_clk`` 83, each lane clock 1, ``hclk`` 2; it fails a clock
       without spare flops), and the chain list of the routed layout, with the spare flops in chains 0 to 12 by
       clock (213 flops on each lane chain, 146 on chain 4)

The reader's lesser points are also in the specification: the xp5 gate types are on the kit's don't-use list, so
the cluster uses x1 types; the spares are fixed with the derivative's flop padding kept inside the cluster, since
they are placed before the legaliser's padding would act; the cluster has 18 cells with the BUFx2; the check of tied
inputs leaves out a spare flop's clock, scan enable and scan input; and the spare check takes a list of the spares in
use (``tests/cases/spares_in_use_empty.txt`` for release 2.1), so that it can judge a later change's layout.

Release 2.2, metal-only ECO marker_guard
----------------------------------------

The metal-only ECO had a review of its own. A reader given the requirements and the whole plan with its section on
the ECO read the deskew lane's RTL, the route record of release 1.1's ECO, the release 2.1 flow and own checks, and
the sign-off tool's rules on benches and frozen items. The specification has been changed for every finding (section
Metal-only ECO marker_guard).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A global route opened incrementally and one detailed route on the release 2.1 database put the whole die
       through the router's first pass, as the fourth trial of release 1.1's ECO did (run record ECO sticky_lanes,
       section Trials). That trial met 890 violations in 30% of the die at 27 GB and stopped with DRT-1231 on an
       untouched flop. Neighbouring and clock wires move and count in ``nets_rerouted``, and release 2.1 has only
       1.4 ps of FF hold above its 5 ps goal.
     - serious
     - Only the touched nets are routed, with every other wire held, by release 1.1's scratch-session method and
       its checker-driven repair rounds. A DRT-1231 stop on an untouched net releases that net as well. The ceiling
       of ``nets_rerouted`` (264) is set before the route from the 120 touched nets, 24 hold-fix nets and a stated
       allowance of 120 for the repair rounds.
     - the ECO's route record (run record ECO marker_guard, sections Route and Repair of the route: 120 nets
       touched, 85,395 held, one held net released by the repair), and sign-off's ``nets_rerouted`` (121) and
       ``hold_slack_ns`` (+6.39 ps, as release 2.1)
   * - G2
     - Release 2.1's four-state netlist removes every instance named ``spare_*`` and puts each spare flop's loads on
       its scan input, so the used spares of the guard vanish and the match register's pop term is left undriven or
       fed by the chain.
     - serious
     - Release 2.2 has its own step (``eco/marker_guard/without_free_spares.tcl``), which reads the list of spares
       in use, removes only the free spares and keeps the tie nets that still drive constant inputs.
     - ``make marker-fourstate-netlist`` on release 2.2 (passed), and its bad case ``make
       marker-fourstate-netlist-bad``, which removes a used spare and fails on unknown control outputs
   * - G3
     - Release 2.1's spare check fails on any real use of the fabric. Its distance rule counts only complete
       clusters and holds with almost no margin, so taking eight west-column clusters for 16 flops leaves cells about
       24 um from a complete one. A rule that every input of a used spare leaves its tie would fail as well, since a
       used AOI22 acting as an AOI21 keeps one input on its tie.
     - serious
     - The per-cell rules stay failures for free spares. A listed spare fails only when an input that the ECO uses
       is still on a tie or its output drives nothing, and a spare in use that is not listed fails. The distance
       rule becomes figures of what is left: free cells by type and clock, and the largest distance to a free flop,
       NAND2 and BUFx2.
     - ``make marker-spare-check`` on release 2.2 with the ECO's in-use list (passed, 88 in use), ``make
       marker-spare-check-bad`` (eight bad cases of its own and five of release 2.1's, each failing on its own miss),
       and ``make marker-spare-check-fixture`` in CI
   * - G4
     - The proving case has no room. The main bench already has the twelve runs that sign-off allows, the control
       bench is neither gate-simulated nor mutated, and every run uses the default marker, under which the guard
       does nothing.
     - serious
     - The case is a phase at the end of the main bench's ``core_reset`` run in the release 2.2 bench patch. After
       a core reset, and again after a lane reset, it applies a marker that begins with level-0 symbols while a lane
       has popped fewer than 15 symbols, and checks that no lane matches before 16 real symbols and that lock comes
       at the right alignment.
     - the phase, which fails on release 2.1's RTL (``make marker-bench-released``), sign-off's ``bench`` (20 of
       20), ``gatesim`` (24 of 24) and ``mutants`` on release 2.2, and the unit bench ``make marker-unit-bench`` with
       its 19 mutants (``make marker-unit-bench-bad``, every one caught) in CI
   * - G5
     - Equivalence fails if the RTL and the ECO join the guard at different points. An RTL that gates the set term
       and an ECO that gates the clear term agree from reset, but they differ in the state with ``matched`` high and
       the count below 15, and equivalence compares each register's next state.
     - serious
     - The join point is chosen first from release 2.1's routed timing at SS, and the RTL patch is written in that
       form. The worst pop term has 465.2 ps and the worst clear term 462.3 ps, so the guard joins at the pop term
       and the RTL patch gates the set term.
     - ``make marker-join-point``, and sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7) on release 2.2

The reader's lesser points are also in the specification:

- The history also clears on the lane's own reset, so the count clears there too.
- odb connects no pin of a ``dont_touch`` cell, so the reconnection lifts ``dont_touch`` on the used spares and sets
  it again.
- The result is the variant's ``6_1_fill.odb``, which the flow's report and GDS steps read.
- A DRT-1231 stop on an untouched net is handled by releasing that net as well.

The reading found the functional rule sound. Fifteen pops fill the history, and the first match can come on the
16th. A marker whose first symbol is not level 0 (the default among them) can't match earlier in release 2.1 either,
since the oldest level of the history is still the reset's 0 until then.

Release 2.3, power recovery compact_lp
--------------------------------------

The power recovery had a review of its own. A reader given the requirements and the whole plan with its section on
power recovery read the release 2.1 and 2.2 records and configurations, the flow configuration, the clock-gating and
sizing sections of this plan, the RTL's clock gates and SRAM wrappers, the SS Liberty of the cells and both SRAM
views, and the sign-off tool's rules on power. The frozen items, the goals as written and the clean-checkout run time
were found sound. The specification has been changed for every finding (section Power recovery compact_lp).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The first draft subtracted only the specification's SRAM estimates (19 mW) and left 62 mW for cells, trees and
       wires, so a 3 mW cut looked like 5% of what can move. Sign-off adds the estimates to each macro's Liberty
       power, and both views charge 1.345 pJ on every clock edge, enabled or not, on an ungated ``core_clk``: the
       SRAMs take about 46 mW of the figure.
     - serious
     - The budget starts from the breakdown of release 2.2 (SRAM clock pins 25.7 mW of 81.0). The main lever is a
       clock gate on each SRAM's chip enable (about 18 mW by these views), the goal is 70.0 mW, and the SRAM part is
       reported apart from the cells and named an estimate from the macro views.
     - ``make power-baseline`` (81.022 mW against sign-off's 81.024), the wrappers' unit bench ``make lp-unit-bench`` with
       its 13 mutants in CI, and sign-off ``power`` on release 2.3 (62.15 mW, SRAM part 27.13 mW and standard cells
       35.02 mW in the README)
   * - H2
     - The levers were to be judged against release 2.2's netlist. The resynthesis of the patched copy holds about
       1,500 more cells, so every lever's figure would carry the netlist change.
     - serious
     - Each lever is judged at its stage against a reference that differs in that lever alone: release 2.2's
       resynthesis through release 2.1's flow for the SRAM gates, and release 2.3's netlist through release 2.1's
       flow with only the gates' tree hooks for the cell-level changes.
     - ``make lp-ungated-grt`` and ``make lp-ref-grt`` beside release 2.3's global route, read by ``make
       power-breakdown`` (run record Power recovery compact_lp, section Lever table)
   * - H3
     - Smaller hold margins to save buffers break the hold goal. Release 2.1 repaired to 14 ps after global route,
       lost 12.6 ps in the route, and reached +6.39 ps only with 14 clock-cell Vt swaps, and BUFx2 is already the
       smallest buffer allowed.
     - serious
     - Release 2.1's hold scheme stays, and hold is out of the budget.
     - sign-off ``hold_slack_ns`` +7.08 ps (goal 5 ps) on release 2.3, with 0 Vt swaps needed
   * - H4
     - An LVT ``core_clk`` tree reached 340 ps mean and 374 ps at the 98th percentile against the 350 ps limit, and a
       tree of mixed Vt balanced at SS drifts at FF.
     - serious
     - The tree stays SLVT, and the SRAM gates, which head the macros' branches, are SLVT too. Skew and FF hold in
       both modes are checked again after the tree.
     - ``make own-signoff-compact-lp`` (clock report, ``core_clk`` 309.5 ps and 68.4 ps with the SRAM pins), ``make
       lp-check`` (FF hold 5.99 ps in both modes) and sign-off ``slack`` and ``clocks``
   * - H5
     - RTL clock gating of register groups finds no group worth doing: the lane pipelines, storage, configuration,
       coefficient and reference registers and the LMS engine are already gated, and the feedback-mux registers load
       on ``advance`` (high 94% of cycles).
     - serious
     - Register gating leaves the plan, and every lever carries a measured saving whose sum covers the cut with
       margin before the implementation run.
     - ``scripts/register_report.tcl`` in ``make power-baseline`` (no group at 0.5 mW) and the lever table in the run
       record, whose SRAM gate saving was measured at global route before the detailed route of release 2.3

The reader's lesser points are also in the specification: leakage at SS is about twice the first draft's figures
(a NAND2x1 leaks 1.0, 7.2 and 46 nW in RVT, LVT and SLVT) and the macros add 1.2 mW, so the Vt lever is larger than
first stated; sign-off averages the whole workload run, so the own breakdown is compared over that run and to within
0.5 mW; and area mapping and an added RVT flavour each need settings of their own, because the first flavour listed
sets the flops and clock buffers.
