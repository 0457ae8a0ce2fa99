Release 1.0
===========

Release 1.0 is the tree of commit 8273bf6, with the eco_vt layout of the closure run (flow of commit 5454a64: the
hold ECO at 5 ps, then Vt swaps on clock paths; run record Closure). **It is signed off.**
``signoff run signoff/kearsarge_rx.toml --release -j 7 --out build/signoff/release`` on that commit, in which no item
may stay open and every figure is compared with ``runs/signoff.csv``, took 18 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 297 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_throughput_mbps=8000 synth_cells=82735 die_area_um2=28238 core_area_um2=27506 cell_area_um2=12606
            wire_length_um=3.7185e+05 power_mw=81.05 period_ns=0.94118 setup_slack_ns=0.037941 hold_slack_ns=0.003648
            timed_endpoints=47309 exceptions=24 excepted_endpoints=5176 max_delays_ns=0.5
   SIGNOFF PASS kearsarge_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every applicable check passed. SRAM-based figures (power 81.05 mW, IR drop, paths through the SRAMs) rest on
typical-only SRAM views and are estimates. The hand-off views of this layout were built by ``make views`` at commit
af1e5a3, whose flow and layout are those of the release (doc/integration.rst lists them). The earlier release
attempt on commit 4a0c70f, with the ECO layout before the Vt swaps, ended SIGNOFF FAIL on one scan step at -3.4 ps
hold at FF.
