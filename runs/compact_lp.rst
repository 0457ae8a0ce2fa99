Power recovery compact_lp
=========================

Release 2.3 is a new mask set of the compact die that brings the block from release 2.2's 81.02 mW to 70.0 mW or
less at SS on the sign-off workload, with release 2.2's function, outline, pins and a complete spare fabric
(Kearsarge-RX specification, section Power recovery compact_lp). Every power figure here is at SS (0.63 V, 100 C) on
the main bench's ``workload`` run at the SDC's period, with the specification's SRAM estimates added, as sign-off
takes it. The SRAM parts are estimates from the abstract macro views, which charge 1.345 pJ on every clock edge. A
compiled SRAM that gates its clock internally would save less.

Own power analysis
------------------

``make power-breakdown`` (``scripts/power_sim.sh``, ``scripts/power_saif.py``, ``scripts/power_breakdown.tcl``)
simulates the whole ``workload`` run (9,223.3 ns, the bench's own ``BENCH PASS`` required) on a database's netlist
with Verilator, cells modelled from their SS Liberty, and writes a SAIF. OpenSTA's ``read_saif`` refuses the flat
names with ``/`` (STA-0169), so ``power_saif.py`` turns the SAIF into a per-pin table that the breakdown sets pin by
pin. The breakdown reads the database, the SS Liberty of all three Vt flavours and both SRAM views, ``func.sdc`` and
the SPEF (or placement parasitics for a stage database), adds the SRAM estimates, and reports by group, component,
unit and Vt. It fails below 99% annotation, on a missing input or on a group that comes out at zero, and
``make power-breakdown-bad`` shows it failing on a SAIF that covers one flop (``only 0.00% of pins have activity``).
The analysis never stands in for sign-off's figure.

Baseline
~~~~~~~~

``make power-baseline`` on release 2.2's final database (``marker_guard``, its SPEF) gave 81.022 mW against sign-off's
81.024 mW. All 181,778 instances matched sign-off's ``power/instances.tsv`` by name, and the largest difference by
kind was +0.007 mW on the SRAMs, where the 2-state simulation gives random data in place of the view's unknown read
data. Simulation build 11 to 12 minutes, run 40 to 64 s, breakdown 90 s.

.. list-table:: Release 2.2 final (own breakdown, mW; SRAM rows are estimates)
   :header-rows: 1

   * - Group
     - Power
     - Cells
   * - SRAM clock pins
     - 25.723
     - 9
   * - SRAM estimates (2 mW a 256x32, 3 mW the 256x64)
     - 19.000
     - 9
   * - SRAM leakage and other pins
     - 1.200
     - 9
   * - Clock-tree buffers
     - 5.603
     - 1,937
   * - Clock gates and clock wires
     - 2.998
     - 2,289
   * - Register clock pins
     - 5.036
     - 11,442
   * - Register data
     - 4.069
     - 11,442
   * - Combinational logic
     - 16.634
     - 67,085
   * - Hold buffers
     - 0.556
     - 4,203
   * - Spare cells
     - 0.205
     - 1,602
   * - Total (sign-off 81.024)
     - 81.022
     -

By component: internal 47.582 mW (sign-off 47.560), switching 10.571 (10.582), leakage 3.870 (3.882), SRAM
estimates 19.000. By Vt: LVT 21.532 mW (150,852 cells, physical cells included), SLVT 13.568 (30,917), macros
45.923, no RVT. By unit: each traceback unit ``u_tb0`` to ``u_tb3`` about 10.5 mW (its two SRAMs), ``u_coef`` 6.32,
``u_mlse0`` to ``u_mlse3`` 3.12 to 3.38 each, ``u_ffe0`` to ``u_ffe3`` 1.78 to 1.86 each, ``u_lms`` 1.15, the deskew
lanes 0.33 each, the elastic buffers 0.17 each and the top level 8.89 (7.85 of it in the top-level tree buffers).

Gated clocks in sign-off's figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any saving from gating was counted on, sign-off's own instance power on release 2.2 was compared with the
clock activity of our simulation, for SDFHx1 flops behind the existing clock gates and for always-clocked ones
(``registers.txt``, section evidence):

.. list-table::
   :header-rows: 1

   * - Register group (all lanes)
     - Flops
     - Enable duty
     - Clock rises (MHz)
     - Sign-off internal power a flop (uW)
   * - ``u_ffeN/u_channel_gate``, ``u_mlseN/u_gate_active``, ``u_ahb/u_config_gate``
     - 808
     - 0.007
     - 7.5
     - 0.008
   * - ``u_deskewN/word_slot[N].u_gate``
     - 1,152
     - 0.039
     - 41.4
     - 0.159
   * - ``u_ffeN/u_weight_gate``
     - 512
     - 0.151
     - 160.1
     - 0.188
   * - ``u_tbN/u_gate_word``
     - 128
     - 0.401
     - 425.7
     - 0.699
   * - ``u_mlseN/u_gate_pipeline``
     - 2,826
     - 0.807
     - 856.9
     - 1.202
   * - always clocked on ``core_clk``
     - 188
     - 1
     - 1,061.5
     - 1.112

Sign-off's figure follows a gated clock's activity: a flop behind a gate that is rarely enabled costs about a
hundredth of an always-clocked one. So the SRAM gates' saving can show in sign-off's ``power_mw``, and no pending row
is needed for it.

Register report
~~~~~~~~~~~~~~~

``scripts/register_report.tcl`` groups release 2.2's registers by how their clock is gated, with the clock-pin power
of the breakdown:

.. list-table::
   :header-rows: 1

   * - Class
     - Flops
     - Clock-pin power (mW)
     - Largest group
   * - Behind a clock gate
     - 10,318
     - 4.005
     - MLSE pipelines, 2,876 flops, duty 0.807, 2.357 mW
   * - Enable through a feedback mux
     - 879
     - 0.804
     - ``u_coef/switch_symbols``, 128 flops, 0.140 mW
   * - Always clocked
     - 245
     - 0.227
     -

No group behind a feedback mux or always clocked reaches 0.5 mW, so register clock gating stays out of the plan. The
duty of a feedback-mux group is found by a search for the most-loaded net common to every D-input cone of the group,
and its polarity can be the inverse of the load condition (``marker[30]`` and ``hreset_core`` are wrong picks), so
those duties are indications only. The clock gates' duties are read at their ENA pins. The MLSE pipelines' duty is
0.807 rather than the 94% of steady operation, because the run's average includes the start before lock.

SRAM clock gates in the tree
----------------------------

The first tree (commit 2156157, ``flow/compact_lp/cts_pre.tcl`` and ``cts.tcl`` as first written) left each SRAM
gate an ICGx1 on a register leaf. The log read:

.. code-block:: text

   CTS: u_coef/u_coef_ram/u_ram/clk at 393.7 ps against 312.5 ps at three quarters of the registers, 0 buffers ahead of its gate
   CTS: u_tb2/u_bank0/u_ram/clk at 402.7 ps against 312.5 ps at three quarters of the registers, 0 buffers ahead of its gate

so the macros were clocked 64 to 90 ps after the registers, and at 376 to 403 ps over the 350 ps insertion limit,
which the own clock report judges at the SRAM pins too. Moving the gates up the tree showed the cause: the gate's own
delay to the macro pin was 152 to 159 ps at SS, because an x1 gate drives the macro's 25 fF clock pin. That run was
stopped in the tree stage. The gates are now sized to ICGx4 in SLVT before the tree, like the tree's buffers, and a
gate whose macro would still be late moves up the tree before the branch is balanced. In the next run the gate delay
was 50.8 to 56.2 ps, no gate had to move, and one or two BUFx4 went ahead of each gate (10 in all):

.. code-block:: text

   CTS: u_coef/u_coef_ram/u_ram/clk gate delay 50.8 ps, its gate 0 levels up the tree on clknet_leaf_5_core_clk, 242.4 ps there
   CTS: u_coef/u_coef_ram/u_ram/clk at 293.2 ps against 312.5 ps at three quarters of the registers, 1 buffers ahead of its gate
   CTS: 10 balancing buffers ahead of the SRAM clock gates

The release's step that follows removes 28 padding buffers before it sets its own target (296.9 ps), so the macros
end a little after that target. The own clock report on the final layout gives the figures that count (section
Sign-off).

Reference runs and the setup margin
-----------------------------------

Two reference runs went to global route side by side (12 and 4 pinned threads), each on a saved database:

- ``make lp-ungated-grt``: release 2.2's resynthesis without the power patch through release 2.1's flow unchanged,
  the reference of the SRAM gates.
- ``make lp-ref-grt``: release 2.3's netlist through release 2.1's flow with the SRAM gates' tree hooks and no other
  change, the reference of the cell-level changes. This run was made as variant ``compact_lp`` with the files of
  commit 56846af but for the setup margin, and its results were copied to ``compact_lp_ref``, which ``make
  lp-ref-grt`` rebuilds with the same settings.

Global route of the reference reached only +1.41 ps of setup (release 2.1: +27.23 ps), on an LMS engine path whose
capture register drives 18 loads and a 55-load buffer with 61 ps of wire. The resynthesis alone, without the gates,
reached +10.24 ps. Routed setup has come out 20 to 25 ps better than at global route (release 2.1 +27.2 to +50.9 ps),
so the reference would land near the 27.3 ps floor. Release 2.3 therefore repairs setup to a 20 ps margin at the
tree and at global route (``SETUP_SLACK_MARGIN`` in ``flow/compact_lp/config.mk``). At commit 56846af global route
then reached +20.49 ps with no overflow.

.. list-table:: Global route, SS, global-route parasitics of the flow's log
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold after the pass (ps)
     - Overflow
     - Wire at the first global route (um)
   * - release 2.1 (``compact_spare``)
     - +27.23
     - +13.41
     - 0
     - 506,837
   * - ungated reference
     - +10.24
     - +11.24
     - 0
     - 516,213
   * - reference
     - +1.41
     - +13.58
     - 0
     - 515,647
   * - release 2.3
     - +20.49
     - +13.58
     - 0
     - 515,647

Lever table
-----------

Each lever was measured with the own analysis and the workload's activity, at global route with placement
parasitics, against the reference that differs from it in that lever alone. Every row's activity comes from its
own database's simulation, except the Vt trial, whose netlist is the reference's with other masters.

.. list-table::
   :header-rows: 1

   * - Lever
     - Database
     - Power (mW)
     - Saving (mW)
     - Kept
   * - SRAM clock gates (power patch)
     - ungated reference 81.480, reference 62.473
     - 62.473
     - 19.007 (SRAM clock pins 25.723 to 6.920, of them 0.038 left on the coefficient SRAM)
     - yes
   * - Setup margin of 20 ps (a cost, not a lever)
     - release 2.3 at global route, against the reference
     - 62.473
     - 0.000 (a handful of cells resized)
     - yes, for the setup floor
   * - Vt and size by slack (``repair_timing -recover_power 100``, RVT added, margin 20 ps; ``scripts/vt_trial.tcl``)
     - trial on the reference, not a flow stage
     - 62.148
     - 0.325 (3,381 SLVT cells to LVT, none to RVT; leakage 3.825 to 3.642)
     - no: worst setup at global route fell from 7.61 to 3.84 ps, which the 27.3 ps floor can't spare for 0.3 mW
   * - Register clock gating
     - register report of release 2.2
     -
     - no group at 0.5 mW (feedback-mux registers 0.804 mW and always-clocked 0.227 mW in all)
     - no
   * - Smaller hold margins
     -
     -
     - not run: release 2.1's scheme is needed for the 5 ps hold goal, and hold buffers take 0.28 to 0.56 mW in all
     - no
   * - Synthesis settings for area
     -
     -
     - not run: the SRAM gates cover the cut with margin
     - no

The cut needed is 11.0 mW (81.02 to 70.0). The SRAM gates alone measure 19.0 mW, and release 2.3 at global route
measures 62.47 mW, 7.5 mW under the goal, so the kept levers cover the cut with margin before the implementation
run.

Implementation run
------------------

Release 2.3's stages ran in the working build: synthesis to global route at commit 56846af (floorplan, placement and
tree again after the setup margin was added), the capped detailed route and the final report at the same commit,
and the Vt-swap pass with its own script at commit d7bc378. The first Vt pass, at 56846af, ran release 2.1's script,
which names release 2.1's database: its ``compact_lp_vt`` was release 2.1's layout again (181,778 instances, no
``popped`` register, no SRAM gate), and sign-off's ``equiv`` failed on it on the four ``matched`` registers and the
nine SRAM clock pins. ``flow/compact_lp/vt_pass.tcl`` now runs release 2.1's pass on this variant's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (12 threads, with other runs beside it)
   * - synthesis of the patched copy
     - 82,244 cells (release 2.2's resynthesis 82,226)
     - 1 min 35 s
   * - floorplan (release 2.0's files)
     - utilization 66.10%, 4 pins moved to keep the released order, as release 2.0
     - 1 min 4 s
   * - global placement with the fabric
     - 89 clusters, 1,602 cells; utilization with the fabric 66.96%
     - 7 min 24 s
   * - tree
     - SRAM gate delay 50.8 to 56.2 ps, 10 buffers ahead of the gates; setup +48.1 ps (placement parasitics)
     - 7 min 3 s
   * - global route
     - no overflow; setup +20.49 ps, hold +13.58 ps after the pass
     - 15 min 18 s
   * - detailed route, capped at 16 passes
     - 19,253, 1,708, 897, 11, 0 violations; peak 29.6 GB
     - 51 min 21 s
   * - Vt-swap pass
     - worst hold 7.08 ps before it, 0 cells swapped; setup +48.39 ps
     - under 10 min with the report
   * - checks at SS, TT and FF (``make lp-check``)
     - hold FF 5.99 / 5.99 ps (func / shift), TT 11.63 / 11.63, SS 17.64 / 17.64; worst slew 262.1 ps; clock-pin slew
       38.3 ps at TT
     -

The route converged as release 2.1's did (19,356, 1,563, 879, 6, 1, 1, 0). No hold swap was needed: the hold pass
at global route left 13.58 ps, and the route took 6.5 ps of it, against 12.6 ps in release 2.1, where 14 swaps on
clock cells closed it. The own one-corner FF check in shift mode reads 5.99 ps, where it read 3.09 ps on releases
2.1 and 2.2.

Sign-off
--------

``signoff run signoff/kearsarge_rx_compact_lp.toml -j 8 --out build/signoff/lp_work`` on the working build (tree
of commit d7bc378) passed 29 checks. Only ``record`` failed, because ``runs/signoff.csv`` had no row for the
configuration yet: the clean-checkout run below writes it with ``--record``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       4 of 4 items passed, 170 s
   PASS  power        8 of 8 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 779 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=12834 wire_length_um=3.6999e+05 power_mw=62.153 period_ns=0.94118
            setup_slack_ns=0.048388 hold_slack_ns=0.007078 ...

.. list-table:: Power at SS on the workload, sign-off (mW; the SRAM part is an estimate from the macro views)
   :header-rows: 1

   * - Part
     - Release 2.2
     - Release 2.3
   * - SRAMs (macro power: view clock pins and leakage, and the specification's 19 mW)
     - 45.92
     - 27.13
   * - standard cells (the rest)
     - 35.11
     - 35.02
   * - total
     - 81.02
     - 62.15
   * - internal / switching / leakage
     - 47.56 / 10.58 / 3.88
     - 28.64 / 10.67 / 3.84
   * - clock network / sequential / combinational (sign-off's parts)
     - 9.05 / 9.30 / 16.75
     - 9.01 / 9.33 / 16.69

The own breakdown of the final database (``make power-lp-final``, its SPEF) gives 62.134 mW, 0.019 mW under
sign-off's figure, with the SRAM clock pins at 6.920 mW (the traceback banks 0.86 mW each, the coefficient SRAM 0.04
mW), clock-tree buffers 5.544, clock gates and wires 2.998, register clock pins 5.053, register data 4.079,
combinational logic 16.861, hold buffers 0.276 (3,002 cells) and spare cells 0.203.

The own checks (``make own-signoff-compact-lp``) on the working build passed 12 of 12, the bad cases among them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``core_clk`` insertion and skew at SS, SRAM pins included
     - 309.5 and 68.4 ps (limits 350 and 80 ps; plan goals 300 and 60 ps). The flops arrive from 255.8 to 309.5 ps
       and the SRAMs from 241.1 to 275.1 ps, so the two ``u_tb3`` banks set the skew's early end.
   * - lane clocks insertion and skew
     - 131.7 to 135.7 ps and 8.5 to 8.9 ps
   * - Gray buses at SS and FF
     - worst delay 146.3 and 78.1 ps, worst spread 25.9 and 13.4 ps (limits 500 and 100 ps)
   * - SLVT share
     - 16.72% of 86,859 cells
   * - utilization at the floorplan with the fabric
     - 66.96% (target 67.0 +- 1)
   * - scan shift, 13 chains
     - passed: 4 x 213 on the lane clocks, 146 on ``hclk``, 7 x 1,330 and 1,328 on ``core_clk``, 11,636 flops
   * - spare check, release 2.1's full rules
     - 89 clusters complete, 1,602 cells, 178 flops, 203.73 um2; largest distance 16.200 um (reach 16.2 um); the
       bad cases fail on their own misses
   * - four-state RTL, and the netlist without the spares
     - passed; the netlist's bad case fails on the request toggle without reset

Clean-checkout runs
-------------------

Each try ran ``make signoff-compact-lp`` in a fresh clone with an empty build folder, 12 pinned cores (``taskset
-c 0-11``) and ``/usr/bin/time -v``. The clone's route lock was a link to the working build's, so that no two
detailed routes or a route and a sign-off run shared the machine's 47 GB.

1. Commit 56846af, from 00:11. Its detailed route was killed by the kernel's out-of-memory handler at 01:36, in pass
   1 at 28.9 GB, while the working build's sign-off ran beside it (the lock link then covered routes only). The try
   would also have signed off release 2.1's layout, because of the Vt pass fault above.
2. Commit d7bc378, from 01:46. Stopped by hand in global placement after 13 minutes, when the own scan-shift and
   four-state netlist runs on the working build stopped at elaboration: no model of ICGx4_ASAP7_75t_SL. Commit
   c2383b5 adds it (``tb/models/ICGx4_ASAP7_75t_SL.v``), and the working build's own checks then passed 12 of 12.
3. Commit c2383b5, from 01:59:12 to 04:05:46: 2 h 6 min 34 s, exit 0, peak resident 29.9 GB (the detailed route).
   The working build's sign-off ran beside it under the route lock, before this try reached its route.

   - Stages: placement reached global route at about 02:25 and the route took its lock at 02:40; the route ran
     19,253, 1,708, 897, 11, 0 violations and ended at about 03:27; the Vt pass (0 swaps, hold 7.08 ps, setup
     48.39 ps), the report, the corner checks and the GDS followed.
   - ``5_route.odb`` and ``compact_lp_vt/6_1_fill.odb`` are byte-identical to the working build's (md5
     05728b05... and 693ea295...), so every figure of the working build holds for this run.
   - ``signoff run signoff/kearsarge_rx_compact_lp.toml -j 8 --record`` ended ``SIGNOFF PASS kearsarge_rx-compact_lp:
     29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and wrote the configuration's 14 rows to
     ``runs/signoff.csv`` (committed in c55bd35), with the same figures as the working build's sign-off.
   - ``make own-signoff-compact-lp``: 12 passed, 0 failed, with the same figures as on the working build.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=82235 die_area_um2=23908 core_area_um2=23235 cell_area_um2=12834
            wire_length_um=3.6999e+05 power_mw=62.153 period_ns=0.94118 setup_slack_ns=0.048388
            hold_slack_ns=0.007078 timed_endpoints=47827 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx-compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   12 passed, 0 failed


Release run
-----------

``signoff run signoff/kearsarge_rx_compact_lp.toml --release -j 8`` ran from 03:58 to 04:10 in a clone of the
release tree, commit c55bd35, whose build folder is the clean-checkout run's, with an output folder of its own. It
ended as follows, with every figure of the record equal:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kearsarge_rx-compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run for release 2.3: a whole ``make signoff`` of all six releases (about 12 hours), and the cell-level levers
beyond the trial above.
