# Release 2.1: the derivative compact with a spare-cell fabric (Kearsarge-RX specification, section Spare cells).
#
# It starts from release 2.0's floorplan database, so it keeps 2.0's outline, pins, SRAM places and power grid, and
# its netlist is release 1.1's synthesis, which that floorplan holds. The fabric goes in after global placement
# (flow/compact_spare/spares.tcl), then the stages of release 2.0 run in the compact_spare variant with
# flow/compact_spare/config.mk. Each stage is a kept target whose inputs are hashed, so a stopped run resumes from the
# last finished stage, and detailed routes take the machine's route lock (DROUTE_LOCK). Release 2.0's files are
# sourced, never changed.

SPARE_DIR = flow/compact_spare
SPARE = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_spare
SPARE_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/compact_spare
SPARE_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/compact_spare
SPARE_PASS1 = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_spare_pass1
SPARE_PASS1_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/compact_spare_pass1
SPARE_VT = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_spare_vt

ORFS_SPARE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_DIR)/config.mk \
             WORK_HOME=$(FLOW_WORK) VERILOG_FILES='$(STICKY_RTL)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
             FLOW_VARIANT=compact_spare RELEASED_PINS_DB=$(abspath $(COMPACT_RELEASED_PINS))

.PHONY: compact-spare-floorplan compact-spare-place compact-spare-cts compact-spare-grt compact-spare-route-pass1 \
        compact-spare-route compact-spare-final compact-spare-vt compact-spare-check
compact-spare-floorplan: $(SPARE)/2_floorplan.odb
compact-spare-place: $(SPARE)/3_3_place_gp.odb
compact-spare-cts: $(SPARE)/4_cts.odb
compact-spare-grt: $(SPARE)/5_1_grt.odb
compact-spare-route-pass1: $(SPARE_PASS1)/5_2_route.odb
compact-spare-route: $(SPARE)/5_route.odb
compact-spare-final: $(SPARE)/6_final.gds
compact-spare-vt: $(SPARE_VT)/6_final.gds

SPARE_SETTINGS = flow/config.mk $(COMPACT_DIR)/config.mk $(SPARE_DIR)/config.mk
$(STAMPS)/spare_place.sha256: $(SPARE_SETTINGS) $(SPARE_DIR)/place_post.tcl $(SPARE_DIR)/spares.tcl flow/scan.tcl
$(STAMPS)/spare_cts.sha256: $(SPARE_SETTINGS) $(COMPACT_DIR)/padding.tcl $(COMPACT_DIR)/cts_pre.tcl flow/resize_pre.tcl \
                            flow/cts_pre.tcl flow/cts.tcl flow/scan.tcl flow/port_buffers.tcl flow/shift_hold.tcl \
                            constraints/func.sdc constraints/shift.sdc
$(STAMPS)/spare_grt.sha256: $(SPARE_SETTINGS) $(COMPACT_DIR)/padding.tcl $(COMPACT_DIR)/grt_pre.tcl $(SPARE_DIR)/grt_post.tcl \
                            flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/spare_final.sha256: $(SPARE_SETTINGS) flow/final_pre.tcl
$(STAMPS)/spare_vt.sha256: $(SPARE_SETTINGS) $(SPARE_DIR)/vt_pass.tcl flow/eco_vt.tcl \
                           eco/sticky_lanes/setup_swap.tcl \
                           flow/shift_hold.tcl flow/final_pre.tcl constraints/func.sdc constraints/shift.sdc

# Release 2.0's floorplan, as its stage wrote it
$(SPARE)/2_floorplan.odb: $(COMPACT)/2_floorplan.odb
	@mkdir -p $(@D)
	cp $(COMPACT)/1_2_yosys.v $(COMPACT)/1_synth.sdc $(COMPACT)/2_floorplan.sdc $(@D)/
	cp $(COMPACT)/2_floorplan.odb $@

# Global placement, the fabric and the scan chains
$(SPARE)/3_3_place_gp.odb: $(SPARE)/2_floorplan.odb $(STAMPS)/spare_place.sha256
	$(ORFS_SPARE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SPARE)/4_cts.odb: $(SPARE)/3_3_place_gp.odb $(STAMPS)/spare_cts.sha256
	$(ORFS_SPARE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Step 1: global route, with hold repaired in both modes, on a saved database
$(SPARE)/5_1_grt.odb: $(SPARE)/4_cts.odb $(STAMPS)/spare_grt.sha256
	$(ORFS_SPARE) do-5_1_grt

# Step 2: the first detailed-route passes alone, in a variant of their own, as in release 2.0
$(SPARE_PASS1)/5_2_route.odb: $(SPARE)/5_1_grt.odb
	@mkdir -p $(@D)
	cp $(SPARE)/5_1_grt.odb $(SPARE)/5_1_grt.sdc $(SPARE)/route.guide $(@D)/
	$(DROUTE_LOCK) $(ORFS_SPARE) FLOW_VARIANT=compact_spare_pass1 DETAILED_ROUTE_END_ITERATION=1 do-5_2_route

# Step 3: the full detailed route, with release 2.0's cap on its passes
$(SPARE)/5_route.odb: $(SPARE)/5_1_grt.odb
	$(DROUTE_LOCK) $(ORFS_SPARE) DETAILED_ROUTE_ARGS='$(COMPACT_ROUTE_ARGS)' do-5_2_route
	$(ORFS_SPARE) do-5_3_fillcell do-5_route do-5_route.sdc

$(SPARE)/6_final.gds: $(SPARE)/5_route.odb $(STAMPS)/spare_final.sha256
	$(ORFS_SPARE) do-finish do-gds

# The Vt-swap pass to a 6 ps hold margin, its final report, the checks at every corner in both modes, then the GDS.
# Sign-off, the own checks and the views read this variant.
$(SPARE_VT)/6_final.gds: $(SPARE)/6_final.gds $(STAMPS)/spare_vt.sha256
	@mkdir -p $(SPARE_VT)
	cp $(SPARE)/scan_chains.txt $(SPARE_VT)/
	$(ORFS_SPARE) FLOW_VARIANT=compact_spare_vt run RUN_SCRIPT=$(SPARE_DIR)/vt_pass.tcl RUN_LOG_NAME_STEM=6_0_vt
	$(ORFS_SPARE) FLOW_VARIANT=compact_spare_vt do-6_report
	$(MAKE) --no-print-directory compact-spare-check
	$(ORFS_SPARE) FLOW_VARIANT=compact_spare_vt do-gds

compact-spare-check:
	$(MAKE) --no-print-directory sticky-check STICKY_CHECK_DB=$(SPARE_VT)/6_final.odb \
	  STICKY_CHECK_SPEF=$(SPARE_VT)/6_final.spef STICKY_CHECK_WORK=build/compact_spare/check

# ==============================================================================
# Reports for the run records: timing of a saved database (placed by default) and the layout picture

SPARE_TIMING_DB ?= $(SPARE)/3_3_place_gp.odb

.PHONY: compact-spare-timing-report compact-spare-picture
compact-spare-timing-report:
	TIMING_DB=$(SPARE_TIMING_DB) TIMING_SDC=constraints/func.sdc $(ORFS_SPARE) run \
	  RUN_SCRIPT=scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_report_$(basename $(notdir $(SPARE_TIMING_DB)))

# The layout picture, spare cells in red
compact-spare-picture:
	@mkdir -p build/compact_spare
	echo 'read_db $(SPARE_TIMING_DB)' > build/compact_spare/picture.tcl
	echo 'write_def build/compact_spare/picture.def' >> build/compact_spare/picture.tcl
	openroad -no_init -exit build/compact_spare/picture.tcl
	python3 scripts/layout_picture.py build/compact_spare/picture.def build/compact_spare/layout.png

# Setup cost of one spare gate at SS, and the routed endpoints by unit with less slack than that
SPARE_COST_WORK = build/compact_spare/cost

.PHONY: spare-cost spare-slack
spare-cost:
	@mkdir -p $(SPARE_COST_WORK)
	@FLOW_HOME=$(FLOW_HOME) WORK=$(SPARE_COST_WORK) openroad -no_init -exit scripts/spare_cost.tcl \
	  > $(SPARE_COST_WORK)/cost.log 2>&1 || { tail $(SPARE_COST_WORK)/cost.log; exit 1; }
	@sed -n '/^Spare cost/,$$p' $(SPARE_COST_WORK)/cost.log

spare-slack: spare-cost
	@cost=$$(awk '/^spare_cost_ps/ { print $$2 }' $(SPARE_COST_WORK)/cost.log); test -n "$$cost"; \
	CORNER=SS SDC=constraints/func.sdc COST_PS=$$cost FLOW_HOME=$(FLOW_HOME) DB=$(SPARE_VT)/6_final.odb \
	  SPEF=$(SPARE_VT)/6_final.spef openroad -no_init -exit scripts/spare_slack.tcl > $(SPARE_COST_WORK)/slack.log 2>&1 \
	  || { tail $(SPARE_COST_WORK)/slack.log; exit 1; }; \
	sed -n '/^Endpoints with/,$$p' $(SPARE_COST_WORK)/slack.log

# ==============================================================================
# Own checks on release 2.1's layout, with its own chain list. The four-state run and the Gray buses judge the
# function alone, so the four-state netlist leaves the spare cells out (the Gray buses' paths meet none); the chains,
# the SLVT share, the utilization and the clock sinks count them. The spare check's bad cases run here on the final
# database, since CI stops before the derivative's placement.

SPARE_OWN = OWN_DB=$(SPARE_VT)/6_final.odb OWN_SPEF=$(SPARE_VT)/6_final.spef \
            OWN_CHAINS=$(SPARE_VT)/scan_chains.txt OWN_WORK=build/own_checks_compact_spare
# Utilization at the floorplan with the fabric: release 2.0's floorplan and the spare cells (Kearsarge-RX
# specification, section Spare cells)
SPARE_FLOORPLAN = FLOORPLAN_DIE="182.952 130.680" FLOORPLAN_UTILIZATION="66.2 1"

.PHONY: check-floorplan-compact-spare check-floorplan-compact-spare-bad own-signoff-compact-spare
check-floorplan-compact-spare: $(SPARE)/3_3_place_gp.odb
	$(SPARE_FLOORPLAN) FLOORPLAN_DB=$(SPARE)/2_floorplan.odb SPARES_DB=$< PLACED_DB=$< \
	  FLOW_SETTINGS=$(SPARE_DIR)/config.mk $(CHECK_FLOORPLAN)

# The check must fail on a design without the fabric, release 2.0's floorplan
check-floorplan-compact-spare-bad: $(SPARE)/3_3_place_gp.odb $(COMPACT)/2_floorplan.odb
	@mkdir -p build/compact_spare
	@if $(SPARE_FLOORPLAN) FLOORPLAN_DB=$(SPARE)/2_floorplan.odb SPARES_DB=$(COMPACT)/2_floorplan.odb PLACED_DB=$< \
	    FLOW_SETTINGS=$(SPARE_DIR)/config.mk $(CHECK_FLOORPLAN) > build/compact_spare/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a design without spare cells"; exit 1; fi
	@grep '^MISS' build/compact_spare/floorplan_bad.log
	@grep -q '^MISS: no spare cells' build/compact_spare/floorplan_bad.log \
	  || { echo "the floorplan check failed, but not on the missing spare cells"; exit 1; }
	@echo "the floorplan check failed on a design without spare cells, as it must"

own-signoff-compact-spare:
	@passed=0; failed=0; \
	for target in gray-report clock-report vt-report scan-sim sticky-fourstate fourstate-netlist \
	              check-floorplan-compact-spare check-floorplan-compact-spare-bad spare-check spare-check-bad; do \
	  echo "=== $$target (compact_spare)"; \
	  edit=; if [ $$target = fourstate-netlist ]; then edit=$(SPARE_DIR)/without_spares.tcl; fi; \
	  if EDIT=$$edit $(MAKE) --no-print-directory $$target $(SPARE_OWN) FOURSTATE_DB=$(SPARE_VT)/6_final.odb \
	       FOURSTATE_WORK=build/own_checks_compact_spare/fourstate_netlist; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Release 2.1 alone from a clean checkout: every stage, its sign-off (figures written to runs/signoff.csv) and its
# own checks. Every part runs, and the target fails if any fails.

.PHONY: signoff-compact-spare
signoff-compact-spare: compact-spare-vt sticky-src
	@status=0; \
	signoff run signoff/kearsarge_rx_compact_spare.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-signoff-compact-spare || status=1; \
	exit $$status
