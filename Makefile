# Kearsarge-RX

.PHONY: all
all: lp-vt

# ==============================================================================
# Physical flow (ORFS, asap7), built in build/flow

FLOW_HOME ?= /opt/orfs/flow
VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/eco
# The layout that sign-off judges and the views come from
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/eco_vt
LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/base
STAMPS = $(FLOW_WORK)/stamps

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after flow/config.mk is read, so the whole list
# goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# One detailed route at a time on the machine: each holds about 28 GB at its peak against 47 GB (Kearsarge-RX
# specification, section Derivative compact, Machine time). Every recipe that routes in detail waits for this lock.
DROUTE_LOCK = mkdir -p $(FLOW_WORK) && flock $(FLOW_WORK)/droute.lock

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
       VERILOG_FILES='$(VERILOG_FILES)' DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place cts grt route final eco eco-vt FORCE
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds
eco-vt: $(FINAL_RESULTS)/6_final.gds

# Stage inputs. A stage runs again when their content changes, whatever their dates.
$(STAMPS)/synth.sha256: $(VERILOG_FILES) flow/config.mk constraints/func.sdc
$(STAMPS)/floorplan.sha256: flow/config.mk flow/floorplan.tcl flow/scan.tcl flow/macro_place.tcl \
                            flow/pin_place.tcl flow/pdn.tcl
$(STAMPS)/place.sha256: flow/config.mk flow/scan.tcl
$(STAMPS)/cts.sha256: flow/config.mk flow/resize_pre.tcl flow/cts_pre.tcl flow/cts.tcl flow/scan.tcl flow/port_buffers.tcl \
                      flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/route.sha256: flow/config.mk flow/grt_pre.tcl flow/grt_post.tcl flow/shift_hold.tcl constraints/func.sdc \
                        constraints/shift.sdc
$(STAMPS)/final.sha256: flow/config.mk flow/final_pre.tcl

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

# Through global placement, with the scan chains stitched
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/4_cts.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/cts.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global route on its own, so that its overflow and slack can be read before detailed routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(DROUTE_LOCK) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha256
	$(ORFS) do-finish do-gds

# Hold, slew and port-buffer ECO on the routed database, as the eco variant, then its final report and GDS, which
# sign-off, the own checks and the views read
$(STAMPS)/eco.sha256: flow/config.mk flow/eco_hold.tcl flow/grt_pre.tcl flow/final_pre.tcl flow/port_buffers.tcl \
                      flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(STAMPS)/eco.sha256
	$(DROUTE_LOCK) $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hold ECO by threshold-voltage swaps on clock paths, which moves no wire, as the eco_vt variant, then its final
# report and GDS
$(STAMPS)/eco_vt.sha256: flow/config.mk flow/eco_vt.tcl flow/shift_hold.tcl flow/final_pre.tcl constraints/func.sdc \
                         constraints/shift.sdc

$(FINAL_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(STAMPS)/eco_vt.sha256
	$(ORFS) FLOW_VARIANT=eco_vt run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(ORFS) FLOW_VARIANT=eco_vt do-6_report do-gds

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$< FLOW_SETTINGS=flow/config.mk $(CHECK_FLOORPLAN)

# The check must fail on a settings file that routes above M7
check-floorplan-bad: $(RESULTS)/3_3_place_gp.odb
	@if FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$< FLOW_SETTINGS=tests/cases/bad_routing_layer.mk \
	    $(CHECK_FLOORPLAN); then echo "check-floorplan passed a bad settings file"; exit 1; \
	else echo "check-floorplan failed on the bad settings file, as it must"; fi

# CI: the flow through global placement; in both modes every endpoint constrained and every name matched; legal
# SRAMs and connected supplies; the floorplan check; the early sign-off
.PHONY: ci-flow
ci-flow: place
	CHECK_SDC=constraints/func.sdc $(ORFS) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=ci_func
	CHECK_SDC=constraints/shift.sdc $(ORFS) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=ci_shift
	scripts/check_flow_logs.sh $(LOGS)/ci_func.log $(LOGS)/ci_shift.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad ci-shift-bad
	signoff run signoff/kearsarge_rx.toml --early $(RESULTS)/3_3_place_gp.odb

# The shift-mode run must fail on a scan output left without its shift budget
CI_SHIFT_BAD = $(FLOW_WORK)/ci_shift_bad

.PHONY: ci-shift-bad
ci-shift-bad: place
	@mkdir -p $(CI_SHIFT_BAD)
	sed -f tests/cases/shift_unbudgeted_output.sed constraints/shift.sdc > $(CI_SHIFT_BAD)/shift.sdc
	@if CHECK_SDC=$(CI_SHIFT_BAD)/shift.sdc CHECK_FINDINGS=$(abspath $(CI_SHIFT_BAD))/check_setup_shift.txt \
	    $(ORFS) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=ci_shift_bad > $(CI_SHIFT_BAD)/check.log 2>&1; then \
	  echo "check_placed passed a shift SDC with an unbudgeted scan output"; exit 1; fi
	@grep '^FAIL' $(CI_SHIFT_BAD)/check.log
	@grep -q 'scan_out\[12\]' $(CI_SHIFT_BAD)/check_setup_shift.txt \
	  || { echo "check_placed failed, but not on scan_out[12]"; exit 1; }
	@echo "check_placed failed on the unbudgeted scan output in shift mode, as it must"

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# ==============================================================================
# Simulation: main bench and cases, control bench and four-state run

-include tb/sim.mk
-include tb/ctrl.mk

# Release 1.1: the functional ECO sticky_lanes, and the four-state run of a routed netlist
include eco/sticky_lanes/sticky_lanes.mk
include eco/fourstate_netlist.mk

# Release 2.0: the derivative compact
include flow/compact/compact.mk
include flow/compact/views.mk

# Release 2.1: the derivative compact with a spare-cell fabric
include flow/compact_spare/compact_spare.mk
include flow/compact_spare/spare_check.mk
include flow/compact_spare/views.mk

# Release 2.2: the metal-only ECO marker_guard on release 2.1
include eco/marker_guard/marker_guard.mk

# Releases 2.3 and 2.4: power recovery compact_lp, a new mask set of the compact die with SRAM clock gates, and from
# release 2.4 the relock mend
include flow/compact_lp/compact_lp.mk
include flow/compact_lp/power.mk

# ==============================================================================
# Own checks seen to fail on a bad input

.PHONY: check-logs-bad fourstate-bad
check-logs-bad:
	@if scripts/check_flow_logs.sh tests/cases/unmatched_constraint.log > /dev/null; then \
	    echo "check_flow_logs passed a log with unmatched constraints"; exit 1; \
	else echo "check_flow_logs failed on the unmatched constraints, as it must"; fi

fourstate-bad:
	tests/fourstate_unreset.sh

# ==============================================================================
# CI: sign-off of the sources, own simulations, the flow through global placement

SIGNOFF_CI = signoff run signoff/kearsarge_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
SIGNOFF_CI_STICKY = signoff run signoff/kearsarge_rx_sticky_lanes.toml --only lock,design,bench --out build/signoff/ci_sticky
SIGNOFF_CI_MARKER = signoff run signoff/kearsarge_rx_marker_guard.toml --only lock,design,bench --out build/signoff/ci_marker
SIGNOFF_CI_LP = signoff run signoff/kearsarge_rx_compact_lp.toml --only lock,design,bench --out build/signoff/ci_lp

.PHONY: ci ci-signoff ci-signoff-sticky ci-signoff-marker ci-signoff-lp ci-sim ci-layout
ci-signoff:
	$(SIGNOFF_CI)

ci-signoff-sticky: sticky-src
	$(SIGNOFF_CI_STICKY)

ci-signoff-marker: marker-src
	$(SIGNOFF_CI_MARKER)

ci-signoff-lp: lp-src
	$(SIGNOFF_CI_LP)

# Two groups side by side, the sources and simulations, and the flows; the patched copy that both read is made first.
# They run as two shell jobs, not under make -j, whose job slots would reach the flow's own make and run its stage
# goals out of order.
CI_SIM = ci-signoff ci-signoff-sticky sticky-unit-bench sticky-unit-bench-bad ctrl-bench fourstate fourstate-bad \
         check-logs-bad lef-pin-order-bad spare-check-fixture ci-signoff-marker marker-unit-bench marker-unit-bench-bad \
         marker-unit-bench-released ci-signoff-lp lp-unit-bench lp-unit-bench-bad lp-unit-bench-released \
         lp-bench-released relock-unit-bench relock-unit-bench-bad relock-unit-bench-released
CI_LAYOUT = ci-flow ci-compact-floorplan

ci: sticky-src
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-sim > build/ci/sim.log 2>&1 & sim=$$!; \
	$(MAKE) --no-print-directory ci-layout > build/ci/layout.log 2>&1; layout=$$?; \
	wait $$sim; sim=$$?; \
	cat build/ci/sim.log build/ci/layout.log; \
	grep -h '^ci-sim: \|^ci-layout: ' build/ci/sim.log build/ci/layout.log; \
	test $$sim -eq 0 && test $$layout -eq 0

ci-sim ci-layout:
	@passed=0; failed=0; \
	for target in $(if $(filter ci-sim,$@),$(CI_SIM),$(CI_LAYOUT)); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Own sign-off checks: Gray buses, clock trees, SLVT share and scan shift, on the routed design by default

OWN_DB ?= $(FINAL_RESULTS)/6_final.odb
OWN_SPEF ?= $(FINAL_RESULTS)/6_final.spef
OWN_CHAINS ?= $(RESULTS)/scan_chains.txt
OWN_WORK ?= build/own_checks
OWN_OPENROAD = FLOW_HOME=$(FLOW_HOME) DB=$(OWN_DB) SPEF=$(OWN_SPEF) openroad -no_init -exit
# Liberty and asynchronous-clock warnings kept out of the console, not the logs
OWN_QUIET = grep -v 'STA-1212\|STA-1010\|^OpenROAD \|^Features\|^This program\|^Components'

.PHONY: gray-report clock-report vt-report scan-sim own-signoff
gray-report:
	@mkdir -p $(OWN_WORK)
	@rm -f $(OWN_WORK)/gray_bus_SS.rows $(OWN_WORK)/gray_bus_FF.rows $(OWN_WORK)/gray_bus_table.rst
	@status=0; for corner in SS FF; do \
	  CORNER=$$corner SDC=constraints/func.sdc REPORT=$(OWN_WORK)/gray_bus_$$corner.txt \
	  ROWS=$(OWN_WORK)/gray_bus_$$corner.rows \
	    $(OWN_OPENROAD) scripts/gray_bus_report.tcl > $(OWN_WORK)/gray_bus_$$corner.log 2>&1 || status=1; \
	  $(OWN_QUIET) $(OWN_WORK)/gray_bus_$$corner.log; \
	done; \
	DB=$(OWN_DB) SPEF=$(OWN_SPEF) tclsh scripts/gray_bus_table.tcl $(OWN_WORK)/gray_bus_table.rst \
	  $(OWN_WORK)/gray_bus_SS.rows $(OWN_WORK)/gray_bus_FF.rows || status=1; \
	exit $$status

clock-report:
	@mkdir -p $(OWN_WORK)
	@CORNER=SS SDC=constraints/func.sdc $(OWN_OPENROAD) scripts/clock_report.tcl > $(OWN_WORK)/clock_report.log 2>&1; \
	status=$$?; $(OWN_QUIET) $(OWN_WORK)/clock_report.log; exit $$status

vt-report:
	@mkdir -p $(OWN_WORK)
	@FLOW_HOME=$(FLOW_HOME) DB=$(OWN_DB) openroad -no_init -exit scripts/vt_share.tcl > $(OWN_WORK)/vt_share.log 2>&1; \
	status=$$?; $(OWN_QUIET) $(OWN_WORK)/vt_share.log; exit $$status

scan-sim:
	FLOW_HOME=$(FLOW_HOME) DB=$(OWN_DB) CHAINS=$(OWN_CHAINS) WORK=$(OWN_WORK)/scan scripts/scan_sim.sh

# Every own check, and the four-state run and floorplan check, after the signoff command
own-signoff:
	@passed=0; failed=0; \
	for target in gray-report clock-report vt-report scan-sim fourstate check-floorplan; do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each own check must fail on its bad input, and on the miss that the input carries
.PHONY: gray-report-bad clock-report-bad vt-report-bad scan-sim-bad own-checks-bad
gray-report-bad:
	@mkdir -p $(OWN_WORK)
	@if CORNER=SS SDC=tests/cases/gray_slow_bit.sdc REPORT=$(OWN_WORK)/gray_bus_bad.txt \
	    $(OWN_OPENROAD) scripts/gray_bus_report.tcl > $(OWN_WORK)/gray_bus_bad.log 2>&1; then \
	  echo "gray_bus_report passed a bus with a slow bit"; exit 1; fi
	@grep '^MISS' $(OWN_WORK)/gray_bus_bad.log; grep -q '^MISS: write0 spread' $(OWN_WORK)/gray_bus_bad.log \
	  || { echo "gray_bus_report failed, but not on the slow bit"; exit 1; }
	@echo "gray_bus_report failed on the slow bit, as it must"

clock-report-bad:
	@mkdir -p $(OWN_WORK)
	@if CORNER=SS SDC=tests/cases/lane_clock_late.sdc $(OWN_OPENROAD) scripts/clock_report.tcl \
	    > $(OWN_WORK)/clock_report_bad.log 2>&1; then \
	  echo "clock_report passed a loaded lane clock leaf"; exit 1; fi
	@grep '^MISS' $(OWN_WORK)/clock_report_bad.log; grep -q '^MISS: lane_clk0' $(OWN_WORK)/clock_report_bad.log \
	  || { echo "clock_report failed, but not on lane_clk0"; exit 1; }
	@echo "clock_report failed on the loaded lane clock leaf, as it must"

vt-report-bad:
	@mkdir -p $(OWN_WORK)
	@if FLOW_HOME=$(FLOW_HOME) DB=tests/cases/slvt_heavy.def openroad -no_init -exit scripts/vt_share.tcl \
	    > $(OWN_WORK)/vt_share_bad.log 2>&1; then \
	  echo "vt_share passed a design of 75% SLVT cells"; exit 1; fi
	@grep '^MISS' $(OWN_WORK)/vt_share_bad.log; grep -q '^MISS: SLVT share' $(OWN_WORK)/vt_share_bad.log \
	  || { echo "vt_share failed, but not on the SLVT share"; exit 1; }
	@echo "vt_share failed on the SLVT share, as it must"

scan-sim-bad:
	@if FLOW_HOME=$(FLOW_HOME) DB=$(OWN_DB) CHAINS=$(OWN_CHAINS) WORK=$(OWN_WORK)/scan_bad \
	    SCAN_EDIT=tests/cases/scan_skip_flop.tcl scripts/scan_sim.sh > $(OWN_WORK)/scan_sim_bad.log 2>&1; then \
	  echo "scan_sim passed a chain that skips a flop"; exit 1; fi
	@grep 'scan_chain6_errors\|^SCAN' $(OWN_WORK)/scan_sim_bad.log; \
	grep -q 'scan_chain6_errors [1-9]' $(OWN_WORK)/scan_sim_bad.log \
	  || { echo "scan_sim failed, but not on chain 6"; exit 1; }
	@echo "scan_sim failed on the broken chain, as it must"

own-checks-bad:
	@failed=0; \
	for target in gray-report-bad clock-report-bad vt-report-bad scan-sim-bad; do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ==============================================================================
# Full sign-off of the delivered release, 2.4: every stage to GDS, the signoff command on every check (its figures
# written to runs/signoff.csv) and the own checks on the layout. The earlier releases' sign-off targets stay
# (signoff-1.x for releases 1.0 and 1.1, signoff-compact, signoff-compact-spare, signoff-marker-guard), outside this
# one.

SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-1.x
signoff: signoff-compact-lp

signoff-1.x: eco-vt eco-sticky-lanes sticky-src
	@status=0; \
	signoff run signoff/kearsarge_rx.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	signoff run signoff/kearsarge_rx_sticky_lanes.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-signoff-sticky || status=1; \
	exit $$status

# Hand-off views in build/views, of release 1.1: from the sticky_lanes variant's final database, which its sign-off
# judges (VIEWS_VARIANT=eco_vt gives those of release 1.0). Each Liberty view is written in a session of its own,
# since with both corners loaded the fast view would take the slow corner's clock-to-output, and from the final SDC
# without set_driving_cell (scripts/views_abstract.tcl). The abstract keeps obstructions on M1 to M7 only, because
# the M8 and M9 straps are the supply pins. Its pins must equal those of release 1.0's abstract.
VIEWS = build/views
VIEWS_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
VIEWS_VARIANT ?= sticky_lanes
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/$(VIEWS_VARIANT)

.PHONY: views
# Outputs: kearsarge_rx.gds kearsarge_rx.lef kearsarge_rx_slow.lib kearsarge_rx_fast.lib kearsarge_rx.v kearsarge_rx_physical.v
# kearsarge_rx_slow.spef kearsarge_rx_fast.spef kearsarge_rx_func.sdc kearsarge_rx_shift.sdc kearsarge_rx_{func,shift}_resolved.sdc
views: eco-vt $(VIEWS_RESULTS)/6_final.gds
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/kearsarge_rx.gds
	grep -v '^set_driving_cell' $(VIEWS_RESULTS)/6_1_fill.sdc > $(VIEWS_RESULTS)/views_no_drive.sdc
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) run RUN_SCRIPT=scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_SDC=views_no_drive.sdc || exit 1; \
	  cp $(VIEWS_RESULTS)/kearsarge_rx_$$corner.lib $(VIEWS)/ || exit 1; \
	  python3 scripts/lib_note.py $(VIEWS)/kearsarge_rx_$$corner.lib $$corner $(VIEWS_RESULTS)/6_final.odb \
	    $(VIEWS_COMMIT) || exit 1; \
	done
	python3 scripts/lef_top_layers.py $(VIEWS_RESULTS)/kearsarge_rx.lef $(VIEWS)/kearsarge_rx.lef M8 M9
	FLOW_HOME=$(FLOW_HOME) LEF=$(VIEWS)/kearsarge_rx.lef openroad -no_init -exit scripts/lef_check.tcl
# Release 1.0's abstract, for its pins
	grep -v '^set_driving_cell' $(FINAL_RESULTS)/6_1_fill.sdc > $(FINAL_RESULTS)/views_no_drive.sdc
	$(ORFS) FLOW_VARIANT=eco_vt run RUN_SCRIPT=scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_pins \
	  CORNERS=slow VIEWS_SDC=views_no_drive.sdc
	python3 scripts/lef_pins_compare.py $(FINAL_RESULTS)/kearsarge_rx.lef $(VIEWS)/kearsarge_rx.lef
# The flow writes the netlist without fill, decap and tap cells or supplies, for simulation and equivalence. The
# physical netlist, for LVS, has them all.
	{ echo "// Routed netlist of kearsarge_rx, written by OpenROAD write_verilog in the flow's final report from" \
	    "$(VIEWS_RESULTS)/6_final.odb (commit $(VIEWS_COMMIT))"; cat $(VIEWS_RESULTS)/6_final.v; } > $(VIEWS)/kearsarge_rx.v
	DB=$(VIEWS_RESULTS)/6_final.odb NETLIST=$(VIEWS)/kearsarge_rx_physical.v COMMIT=$(VIEWS_COMMIT) \
	  openroad -no_init -exit scripts/physical_netlist.tcl
# The platform has one set of RC rules, so the flow writes one 6_final.spef, and it serves both corners.
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/kearsarge_rx_slow.spef
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/kearsarge_rx_fast.spef
	cp constraints/func.sdc $(VIEWS)/kearsarge_rx_func.sdc
	cp constraints/shift.sdc $(VIEWS)/kearsarge_rx_shift.sdc
# The mode SDCs call a procedure of the sign-off installation; the resolved copies name the reference pins instead
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) DB=$(VIEWS_RESULTS)/6_final.odb SPEF=$(VIEWS_RESULTS)/6_final.spef SDC=constraints/$$mode.sdc \
	    OUT=$(VIEWS)/kearsarge_rx_$${mode}_resolved.sdc COMMIT=$(VIEWS_COMMIT) \
	    openroad -no_init -exit scripts/resolved_sdc.tcl > $(VIEWS)/resolved_$$mode.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS)

# Reports for the run records
TIMING_DB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: timing-report picture
timing-report:
	TIMING_DB=$(TIMING_DB) TIMING_SDC=constraints/func.sdc $(ORFS) run RUN_SCRIPT=scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_report

picture:
	echo 'read_db $(TIMING_DB)' > $(FLOW_WORK)/picture.tcl
	echo 'write_def $(FLOW_WORK)/picture.def' >> $(FLOW_WORK)/picture.tcl
	openroad -no_init -exit $(FLOW_WORK)/picture.tcl
	python3 scripts/layout_picture.py $(FLOW_WORK)/picture.def runs/layout_release_1_0.png
