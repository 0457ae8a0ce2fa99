# Release 2.2: the metal-only ECO marker_guard on release 2.1 (Kearsarge-RX specification, section Metal-only ECO
# marker_guard).
#
# Release 1.1's patched copy stays as make sticky-src writes it. The patches in eco/marker_guard/ are applied over a
# copy of it in build/eco/marker_guard/src, which the ECO's synthesis, benches and sign-off configuration read.

MARKER_DIR = eco/marker_guard
MARKER_WORK = build/eco/marker_guard
MARKER_SRC = $(MARKER_WORK)/src
MARKER_PATCHES = $(sort $(wildcard $(MARKER_DIR)/*.patch))
MARKER_RTL = $(addprefix $(MARKER_SRC)/,$(VERILOG_FILES))

.PHONY: marker-src
marker-src: $(MARKER_SRC)/.applied

# The copy is made again whenever a patch or release 1.1's copy changes
$(MARKER_SRC)/.applied: $(STICKY_SRC)/.applied $(MARKER_PATCHES) $(MARKER_DIR)/marker_guard.mk
	rm -rf $(MARKER_SRC)
	mkdir -p $(MARKER_SRC)
	cp -r $(STICKY_SRC)/rtl $(STICKY_SRC)/tb $(STICKY_SRC)/model $(MARKER_SRC)/
	for patch in $(MARKER_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(MARKER_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ==============================================================================
# Synthesis of the patched copy with release 1.1's settings: the reference netlist of equivalence

MARKER_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard

.PHONY: marker-synth
marker-synth: $(MARKER_RESULTS)/1_2_yosys.v

$(STAMPS)/marker_synth.sha256: $(MARKER_SRC)/.applied flow/config.mk constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(MARKER_RTL) flow/config.mk constraints/func.sdc; echo '$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MARKER_RESULTS)/1_2_yosys.v: $(STAMPS)/marker_synth.sha256
	$(ORFS) FLOW_VARIANT=marker_guard VERILOG_FILES='$(MARKER_RTL)' clean_synth
	$(ORFS) FLOW_VARIANT=marker_guard VERILOG_FILES='$(MARKER_RTL)' synth

# ==============================================================================
# The ECO on release 2.1's signed-off final database: the guard in spare cells, the route of the touched nets with
# every other wire held (release 1.1's scratch-session route and its repair rounds), then the final report, the
# checks at every corner in both modes and GDS. Results in marker_guard_route (the patch and its route),
# marker_guard_repair (after the repair rounds) and marker_guard (sign-off's), beside the resynthesis.

MARKER_ROUTE = $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard_route
MARKER_ROUTE_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/marker_guard_route
MARKER_ROUTE_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/marker_guard_route
MARKER_REPAIR = $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard_repair
MARKER_REPAIR_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/marker_guard_repair
MARKER_REPAIR_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/marker_guard_repair

ORFS_MARKER = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_DIR)/config.mk \
              WORK_HOME=$(FLOW_WORK) VERILOG_FILES='$(MARKER_RTL)' DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: marker-patch marker-route marker-repair marker-join-point
marker-patch: $(MARKER_ROUTE)/5_eco_placed.odb
marker-route: $(MARKER_ROUTE)/6_final.odb
marker-repair: $(MARKER_REPAIR)/6_final.odb

$(STAMPS)/marker_patch.sha256: $(MARKER_DIR)/guard_patch.tcl $(MARKER_DIR)/join.tcl $(MARKER_DIR)/guard_netlist.v
$(STAMPS)/marker_route.sha256: eco/sticky_lanes/eco_route.tcl eco/sticky_lanes/eco_route.sh eco/sticky_lanes/eco_wires.py \
                               eco/sticky_lanes/wire_io.tcl eco/sticky_lanes/eco_finish.tcl $(SPARE_SETTINGS) \
                               $(COMPACT_DIR)/grt_pre.tcl $(COMPACT_DIR)/padding.tcl
$(STAMPS)/marker_repair.sha256: eco/sticky_lanes/eco_repair.sh eco/sticky_lanes/eco_repair_def.tcl \
                                eco/sticky_lanes/eco_rule_check.tcl eco/sticky_lanes/eco_corner_fix.tcl \
                                eco/sticky_lanes/eco_reroute.tcl eco/sticky_lanes/eco_wires.py \
                                eco/sticky_lanes/eco_repair_finish.tcl eco/sticky_lanes/wire_io.tcl $(SPARE_SETTINGS) \
                                $(COMPACT_DIR)/grt_pre.tcl $(COMPACT_DIR)/padding.tcl

# Setup slack of the two join points at SS on release 2.1's routed database, which chose the RTL patch's form
marker-join-point: $(SPARE_VT)/6_final.gds
	@mkdir -p $(MARKER_WORK)
	CORNER=SS DB=$(SPARE_VT)/6_final.odb SDC=constraints/func.sdc SPEF=$(SPARE_VT)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit $(MARKER_DIR)/join_point.tcl > $(MARKER_WORK)/join_point.log 2>&1 \
	  || { tail $(MARKER_WORK)/join_point.log; exit 1; }
	@sed -n '/^lane /,$$p' $(MARKER_WORK)/join_point.log

# The guard netlist is written by its generator and committed; it must equal what the generator writes now
.PHONY: marker-guard-netlist
marker-guard-netlist:
	@mkdir -p $(MARKER_WORK)
	python3 $(MARKER_DIR)/guard_netlist.py $(MARKER_WORK)/guard_netlist.v
	cmp $(MARKER_DIR)/guard_netlist.v $(MARKER_WORK)/guard_netlist.v

$(MARKER_ROUTE)/5_eco_placed.odb: $(SPARE_VT)/6_final.gds $(STAMPS)/marker_patch.sha256
	@mkdir -p $(MARKER_ROUTE)
	MARKER_START_DB=$(abspath $(SPARE_VT)/6_final.odb) MARKER_NETLIST=$(MARKER_DIR)/guard_netlist.v \
	  $(ORFS_MARKER) FLOW_VARIANT=marker_guard_route run RUN_SCRIPT=$(MARKER_DIR)/guard_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_guard_patch
	cp $(SPARE_VT)/6_1_fill.sdc $(MARKER_ROUTE)/5_eco_placed.sdc
	cp $(SPARE_VT)/scan_chains.txt $(MARKER_ROUTE)/

# The touched nets routed in a scratch session with every other net held, their wires carried into the patched
# database, then the final report with extraction
$(MARKER_ROUTE)/6_final.odb: $(MARKER_ROUTE)/5_eco_placed.odb $(STAMPS)/marker_route.sha256
	$(DROUTE_LOCK) eco/sticky_lanes/eco_route.sh $(MARKER_ROUTE) $(MARKER_ROUTE_LOGS) $(MARKER_ROUTE_REPORTS) \
	  $(ORFS_MARKER) FLOW_VARIANT=marker_guard_route
	python3 eco/sticky_lanes/eco_wires.py $(MARKER_ROUTE)/5_eco_routed.def $(MARKER_ROUTE)/eco_routed_nets.txt \
	  $(MARKER_ROUTE)/eco_wires.txt
	$(ORFS_MARKER) FLOW_VARIANT=marker_guard_route run RUN_SCRIPT=eco/sticky_lanes/eco_finish.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_finish
	cp $(MARKER_ROUTE)/5_eco_placed.sdc $(MARKER_ROUTE)/6_1_fill.sdc
	$(ORFS_MARKER) FLOW_VARIANT=marker_guard_route do-6_report

# The repair rounds at the violations that the router's checker finds between the ECO's wires and held ones
$(MARKER_REPAIR)/6_final.odb: $(MARKER_ROUTE)/6_final.odb $(STAMPS)/marker_repair.sha256
	$(DROUTE_LOCK) eco/sticky_lanes/eco_repair.sh $(MARKER_ROUTE) $(MARKER_REPAIR) $(MARKER_REPAIR_LOGS) \
	  $(MARKER_REPAIR_REPORTS) $(ORFS_MARKER) FLOW_VARIANT=marker_guard_repair
	$(ORFS_MARKER) FLOW_VARIANT=marker_guard_repair do-6_report

# Hold repair by spare buffers: the endpoints under the margin at SS, TT and FF in both modes on the repaired route,
# the buffers taken into use in front of them, and the route of their nets, as in the ECO's own route. With no
# endpoint under the margin the repaired route is carried over as it is.
MARKER_HOLD = $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard_hold
MARKER_HOLD_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/marker_guard_hold
MARKER_HOLD_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/marker_guard_hold
MARKER_HOLD_WORK = $(MARKER_WORK)/hold
# Release 2.1's hold goal, 5 ps, and half a picosecond for the parasitics of the repair's own wires
MARKER_HOLD_MARGIN_PS = 5.5
# What one spare buffer adds at FF with its wires, taken low so that a chain is long enough
MARKER_HOLD_STAGE_PS = 8

.PHONY: marker-hold marker-final marker-check
marker-hold: $(MARKER_HOLD)/6_1_fill.odb
marker-final: $(MARKER_RESULTS)/6_final.gds

$(STAMPS)/marker_hold.sha256: $(MARKER_DIR)/hold_endpoints.tcl $(MARKER_DIR)/hold_fix.tcl constraints/func.sdc \
                              constraints/shift.sdc FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'margin $(MARKER_HOLD_MARGIN_PS) stage $(MARKER_HOLD_STAGE_PS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/marker_final.sha256: $(SPARE_SETTINGS) flow/final_pre.tcl eco/sticky_lanes/eco_check.tcl

$(MARKER_HOLD)/6_1_fill.odb: $(MARKER_REPAIR)/6_final.odb $(STAMPS)/marker_hold.sha256 $(STAMPS)/marker_route.sha256
	@mkdir -p $(MARKER_HOLD) $(MARKER_HOLD_WORK)
	@rm -f $(MARKER_HOLD_WORK)/*.list $(MARKER_HOLD_WORK)/*.log
	@for corner in SS TT FF; do for mode in func shift; do echo $$corner $$mode; done; done | \
	  xargs -P 3 -L 1 sh -c 'CORNER=$$0 MODE=$$1 FLOW_HOME=$(FLOW_HOME) DB=$(MARKER_REPAIR)/6_final.odb \
	    SPEF=$(MARKER_REPAIR)/6_final.spef HOLD_MARGIN_PS=$(MARKER_HOLD_MARGIN_PS) \
	    HOLD_LIST=$(MARKER_HOLD_WORK)/$$0_$$1.list openroad -no_init -exit $(MARKER_DIR)/hold_endpoints.tcl \
	    > $(MARKER_HOLD_WORK)/$$0_$$1.log 2>&1 || { echo "hold endpoints at $$0 $$1 failed"; exit 255; }'
	@grep -h '^HOLD' $(MARKER_HOLD_WORK)/*.log
	MARKER_HOLD_DB=$(abspath $(MARKER_REPAIR)/6_final.odb) SPARES_IN_USE=$(abspath $(MARKER_ROUTE)/spares_in_use.txt) \
	  HOLD_LISTS="$(foreach corner,SS TT FF,$(foreach mode,func shift,$(abspath $(MARKER_HOLD_WORK))/$(corner)_$(mode).list))" \
	  HOLD_MARGIN_PS=$(MARKER_HOLD_MARGIN_PS) \
	  HOLD_STAGE_PS=$(MARKER_HOLD_STAGE_PS) $(ORFS_MARKER) FLOW_VARIANT=marker_guard_hold run \
	  RUN_SCRIPT=$(MARKER_DIR)/hold_fix.tcl RUN_LOG_NAME_STEM=6_0_hold_fix
	cp $(MARKER_REPAIR)/6_1_fill.sdc $(MARKER_HOLD)/5_eco_placed.sdc
	cp $(MARKER_ROUTE)/scan_chains.txt $(MARKER_HOLD)/
	if [ -s $(MARKER_HOLD)/eco_nets.txt ]; then \
	  $(DROUTE_LOCK) eco/sticky_lanes/eco_route.sh $(MARKER_HOLD) $(MARKER_HOLD_LOGS) $(MARKER_HOLD_REPORTS) \
	    $(ORFS_MARKER) FLOW_VARIANT=marker_guard_hold || exit 1; \
	  python3 eco/sticky_lanes/eco_wires.py $(MARKER_HOLD)/5_eco_routed.def $(MARKER_HOLD)/eco_routed_nets.txt \
	    $(MARKER_HOLD)/eco_wires.txt || exit 1; \
	  $(ORFS_MARKER) FLOW_VARIANT=marker_guard_hold run RUN_SCRIPT=eco/sticky_lanes/eco_finish.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_finish || exit 1; \
	  cp $(MARKER_HOLD)/5_eco_placed.sdc $(MARKER_HOLD)/6_1_fill.sdc; \
	else \
	  cp $(MARKER_REPAIR)/6_1_fill.odb $(MARKER_REPAIR)/6_1_fill.sdc $(MARKER_HOLD)/; \
	fi

# The repair rounds of the hold route, where there was one, then the final report, the checks at every corner in
# both modes and GDS. Sign-off, the own checks and the views read this variant.
$(MARKER_RESULTS)/6_final.gds: $(MARKER_HOLD)/6_1_fill.odb $(STAMPS)/marker_final.sha256 $(STAMPS)/marker_repair.sha256
	@mkdir -p $(MARKER_RESULTS)
	if [ -s $(MARKER_HOLD)/eco_nets.txt ]; then \
	  $(DROUTE_LOCK) eco/sticky_lanes/eco_repair.sh $(MARKER_HOLD) $(MARKER_RESULTS) \
	    $(FLOW_WORK)/logs/asap7/kearsarge_rx/marker_guard $(FLOW_WORK)/reports/asap7/kearsarge_rx/marker_guard \
	    $(ORFS_MARKER) FLOW_VARIANT=marker_guard || exit 1; \
	else \
	  cp $(MARKER_HOLD)/6_1_fill.odb $(MARKER_HOLD)/6_1_fill.sdc $(MARKER_RESULTS)/; \
	fi
	cp $(MARKER_HOLD)/spares_in_use.txt $(MARKER_HOLD)/scan_chains.txt $(MARKER_RESULTS)/
	$(ORFS_MARKER) FLOW_VARIANT=marker_guard do-6_report
	$(MAKE) --no-print-directory marker-check
	$(ORFS_MARKER) FLOW_VARIANT=marker_guard do-gds

# Hold, signal slew and clock-pin slew at SS, TT and FF in both modes, one session each, as release 1.1's
marker-check:
	$(MAKE) --no-print-directory sticky-check STICKY_CHECK_DB=$(MARKER_RESULTS)/6_final.odb \
	  STICKY_CHECK_SPEF=$(MARKER_RESULTS)/6_final.spef STICKY_CHECK_WORK=$(MARKER_WORK)/check

# ==============================================================================
# Guard netlist against the specification's rule, from random counts, pops and resets, and on a mutant that must
# fail. Icarus with the platform's cell models, whose names end in _R.
MARKER_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MARKER_GUARD_SIM = guard_sim() { \
  sed 's/_ASAP7_75t_L/_ASAP7_75t_R/g' $$1 > $$2/guard.v; \
  iverilog -g2012 -o $$2/bench.vvp -s guard_netlist_tb $(MARKER_DIR)/guard_netlist_tb.v $$2/guard.v \
    $(MARKER_CELL_MODELS) > $$2/build.log 2>&1 || { echo "guard bench did not build ($$2/build.log)"; return 2; }; \
  timeout 60 vvp -n $$2/bench.vvp > $$2/run.log 2>&1; \
  case "$$(grep '^BENCH ' $$2/run.log | tail -1)" in \
    "BENCH PASS") return 0;; "BENCH FAIL"*) return 1;; *) echo "guard bench: no verdict ($$2/run.log)"; return 2;; \
  esac; }

.PHONY: marker-guard-bench marker-guard-bench-bad
marker-guard-bench: marker-guard-netlist
	@mkdir -p $(MARKER_WORK)/guard_bench
	@$(MARKER_GUARD_SIM); guard_sim $(MARKER_DIR)/guard_netlist.v $(MARKER_WORK)/guard_bench; status=$$?; \
	grep '^FAIL\|^BENCH' $(MARKER_WORK)/guard_bench/run.log | head -5; exit $$status

# The second carry taken uninverted into the sum of bit 1
marker-guard-bench-bad:
	@mkdir -p $(MARKER_WORK)/guard_bench_bad
	@sed 's/\.B(carry1_n), \.Y(sum1_n)/.B(carry1), .Y(sum1_n)/' $(MARKER_DIR)/guard_netlist.v \
	  > $(MARKER_WORK)/guard_bench_bad/mutant.v
	@if cmp -s $(MARKER_DIR)/guard_netlist.v $(MARKER_WORK)/guard_bench_bad/mutant.v; then \
	  echo "the mutant does not change the guard netlist"; exit 1; fi
	@$(MARKER_GUARD_SIM); guard_sim $(MARKER_WORK)/guard_bench_bad/mutant.v $(MARKER_WORK)/guard_bench_bad; \
	case $$? in \
	  1) grep -m 1 '^FAIL' $(MARKER_WORK)/guard_bench_bad/run.log; \
	     echo "the guard bench failed on the mutant, as it must";; \
	  0) echo "the guard bench passed a mutant"; exit 1;; \
	  *) exit 1;; \
	esac

# ==============================================================================
# Own checks on release 2.2's layout, with its chain list and the spares in use. The four-state netlist leaves out
# only the free spares; the chains, the SLVT share, the utilization and the clock sinks count every spare.

MARKER_OWN = OWN_DB=$(MARKER_RESULTS)/6_final.odb OWN_SPEF=$(MARKER_RESULTS)/6_final.spef \
             OWN_CHAINS=$(MARKER_RESULTS)/scan_chains.txt OWN_WORK=build/own_checks_marker_guard

.PHONY: marker-fourstate check-floorplan-marker-guard own-signoff-marker-guard own-checks-bad-marker-guard
# No control output unknown after reset in the patched RTL, with four-state values
marker-fourstate: $(MARKER_SRC)/.applied
	mkdir -p $(MARKER_WORK)/fourstate_rtl
	iverilog -g2012 -o $(MARKER_WORK)/fourstate_rtl/fourstate.vvp -s fourstate_tb $(MARKER_SRC)/tb/fourstate_tb.v \
	  $(MARKER_RTL) $(MARKER_SRC)/tb/models/*.v
	vvp -n $(MARKER_WORK)/fourstate_rtl/fourstate.vvp > $(MARKER_WORK)/fourstate_rtl/fourstate.log 2>&1 || true
	@cat $(MARKER_WORK)/fourstate_rtl/fourstate.log
	@grep -q '^FOURSTATE PASS' $(MARKER_WORK)/fourstate_rtl/fourstate.log

# Utilization and chains of release 2.1's floorplan check, on release 2.2's final layout, whose cells are 2.1's
check-floorplan-marker-guard: $(MARKER_RESULTS)/6_final.gds
	$(SPARE_FLOORPLAN) FLOORPLAN_DB=$(SPARE)/2_floorplan.odb SPARES_DB=$(MARKER_RESULTS)/6_final.odb \
	  PLACED_DB=$(SPARE)/3_3_place_gp.odb FLOW_SETTINGS=$(SPARE_DIR)/config.mk $(CHECK_FLOORPLAN)

MARKER_OWN_CHECKS = gray-report clock-report vt-report scan-sim marker-fourstate marker-fourstate-netlist \
                    check-floorplan-marker-guard marker-spare-check mask-list
MARKER_OWN_BAD = marker-spare-check-bad marker-fourstate-netlist-bad mask-list-bad marker-guard-bench-bad \
                 marker-bench-released marker-unit-bench-released

own-signoff-marker-guard:
	@passed=0; failed=0; \
	for target in $(MARKER_OWN_CHECKS) $(MARKER_OWN_BAD); do \
	  echo "=== $$target (marker_guard)"; \
	  if $(MAKE) --no-print-directory $$target $(MARKER_OWN); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Release 2.2 from a clean checkout: release 2.1's stages, the ECO, its sign-off (figures written to
# runs/signoff.csv) and its own checks. Every part runs, and the target fails if any fails.

.PHONY: signoff-marker-guard
signoff-marker-guard: marker-synth marker-final marker-src
	@status=0; \
	signoff run signoff/kearsarge_rx_marker_guard.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-signoff-marker-guard || status=1; \
	exit $$status

# The layout picture, spare cells in red and those in use in blue
.PHONY: marker-picture
marker-picture: $(MARKER_RESULTS)/6_final.gds
	@mkdir -p $(MARKER_WORK)
	echo 'read_db $(MARKER_RESULTS)/6_final.odb' > $(MARKER_WORK)/picture.tcl
	echo 'write_def $(MARKER_WORK)/picture.def' >> $(MARKER_WORK)/picture.tcl
	openroad -no_init -exit $(MARKER_WORK)/picture.tcl
	python3 scripts/layout_picture.py $(MARKER_WORK)/picture.def $(MARKER_WORK)/layout.png $(MARKER_RESULTS)/spares_in_use.txt

# Benches, the spare check and four-state netlist, the mask list and the views
include $(MARKER_DIR)/bench.mk
include $(MARKER_DIR)/unit.mk
include $(MARKER_DIR)/spare_check.mk
include $(MARKER_DIR)/mask_list.mk
include $(MARKER_DIR)/views.mk
