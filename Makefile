# Kearsarge-RX

.PHONY: all
all: final

# ==============================================================================
# Physical flow (ORFS, asap7), built in build/flow

FLOW_HOME ?= /opt/orfs/flow
VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/base
LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/base
STAMPS = $(FLOW_WORK)/stamps

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after flow/config.mk is read, so the whole list
# goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
       VERILOG_FILES='$(VERILOG_FILES)' DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place cts route final FORCE
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Stage inputs. A stage runs again when their content changes, whatever their dates.
$(STAMPS)/synth.sha256: $(VERILOG_FILES) flow/config.mk constraints/func.sdc
$(STAMPS)/floorplan.sha256: flow/config.mk flow/floorplan.tcl flow/scan.tcl flow/macro_place.tcl \
                            flow/pin_place.tcl flow/pdn.tcl
$(STAMPS)/place.sha256: flow/config.mk flow/scan.tcl
$(STAMPS)/cts.sha256: flow/config.mk flow/cts_pre.tcl flow/cts.tcl constraints/func.sdc
$(STAMPS)/route.sha256: flow/config.mk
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

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS) do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha256
	$(ORFS) do-finish do-gds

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
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad
	signoff run signoff/kearsarge_rx.toml --early $(RESULTS)/3_3_place_gp.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# ==============================================================================
# Simulation: main bench and cases, control bench and four-state run

-include tb/sim.mk
-include tb/ctrl.mk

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

.PHONY: ci ci-signoff
ci-signoff:
	$(SIGNOFF_CI)

ci:
	@passed=0; failed=0; \
	for target in ci-signoff ctrl-bench fourstate fourstate-bad check-logs-bad ci-flow; do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
