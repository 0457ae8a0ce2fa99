# Release 2.0: the derivative compact, the release 1.1 function in a die of 24,000 um2 or less.
#
# It synthesizes nothing of its own: its netlist is release 1.1's synthesis of the patched copy (sticky-synth),
# with the released settings. Its stages run in the compact variant of the flow, with flow/compact/config.mk, and
# each is a kept target whose inputs are hashed, so a stopped run resumes from the last finished stage. Detailed
# routes take a lock, so that only one runs at a time on the machine (see DROUTE_LOCK).

COMPACT_DIR = flow/compact
COMPACT = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact
COMPACT_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/compact
COMPACT_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/compact
COMPACT_PASS1 = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_pass1
COMPACT_PASS1_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/compact_pass1
COMPACT_PASS1_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/compact_pass1
# The released floorplan, whose pins give the order on each edge
COMPACT_RELEASED_PINS = $(RESULTS)/2_floorplan.odb

ORFS_COMPACT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(COMPACT_DIR)/config.mk \
               WORK_HOME=$(FLOW_WORK) VERILOG_FILES='$(STICKY_RTL)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
               FLOW_VARIANT=compact RELEASED_PINS_DB=$(abspath $(COMPACT_RELEASED_PINS))

# Detailed-route passes. The router stops after the iteration that -droute_end_iter names, counting from 0, so the
# first-pass trial runs passes 0 and 1 and the full route at most 16, so that a route that does not converge stops
# at a known time. The full route writes its violations after every pass, for the record.
COMPACT_ROUTE_PASSES = 15
COMPACT_ROUTE_ARGS = -droute_end_iter $(COMPACT_ROUTE_PASSES) -verbose 1 -drc_report_iter_step 1

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route-pass1 compact-route \
        compact-final
compact-synth: $(COMPACT)/1_synth.odb
compact-floorplan: $(COMPACT)/2_floorplan.odb
compact-place: $(COMPACT)/3_3_place_gp.odb
compact-cts: $(COMPACT)/4_cts.odb
compact-grt: $(COMPACT)/5_1_grt.odb
compact-route-pass1: $(COMPACT_PASS1)/5_2_route.odb
compact-route: $(COMPACT)/5_route.odb
compact-final: $(COMPACT)/6_final.gds

COMPACT_SETTINGS = flow/config.mk $(COMPACT_DIR)/config.mk
$(STAMPS)/compact_floorplan.sha256: $(COMPACT_SETTINGS) $(COMPACT_DIR)/floorplan.tcl flow/scan.tcl flow/macro_place.tcl \
                                    $(COMPACT_DIR)/pin_place.tcl flow/pdn.tcl
$(STAMPS)/compact_place.sha256: $(COMPACT_SETTINGS) flow/scan.tcl
$(STAMPS)/compact_cts.sha256: $(COMPACT_SETTINGS) $(COMPACT_DIR)/padding.tcl $(COMPACT_DIR)/cts_pre.tcl flow/resize_pre.tcl \
                              flow/cts_pre.tcl flow/cts.tcl flow/scan.tcl \
                              flow/port_buffers.tcl flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/compact_grt.sha256: $(COMPACT_SETTINGS) $(COMPACT_DIR)/padding.tcl $(COMPACT_DIR)/grt_pre.tcl \
                              $(COMPACT_DIR)/grt_post.tcl \
                              flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/compact_final.sha256: $(COMPACT_SETTINGS) flow/final_pre.tcl

# The netlist of release 1.1, as its synthesis wrote it
$(COMPACT)/1_synth.odb: $(STICKY_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D)
	cp $(STICKY_RESULTS)/1_2_yosys.v $(STICKY_RESULTS)/1_synth.sdc $(@D)/
	cp $(STICKY_RESULTS)/1_synth.odb $@

$(COMPACT)/2_floorplan.odb: $(COMPACT)/1_synth.odb $(COMPACT_RELEASED_PINS) $(STAMPS)/compact_floorplan.sha256
	$(ORFS_COMPACT) do-floorplan

$(COMPACT)/3_3_place_gp.odb: $(COMPACT)/2_floorplan.odb $(STAMPS)/compact_place.sha256
	$(ORFS_COMPACT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(COMPACT)/4_cts.odb: $(COMPACT)/3_3_place_gp.odb $(STAMPS)/compact_cts.sha256
	$(ORFS_COMPACT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Step 1: global route, with hold repaired in both modes, on a saved database
$(COMPACT)/5_1_grt.odb: $(COMPACT)/4_cts.odb $(STAMPS)/compact_grt.sha256
	$(ORFS_COMPACT) do-5_1_grt

# Step 2: the first detailed-route pass alone, in a variant of its own, so that its violations can be read by
# unit before the full route is paid for
$(COMPACT_PASS1)/5_2_route.odb: $(COMPACT)/5_1_grt.odb
	@mkdir -p $(@D)
	cp $(COMPACT)/5_1_grt.odb $(COMPACT)/5_1_grt.sdc $(COMPACT)/route.guide $(@D)/
	$(DROUTE_LOCK) $(ORFS_COMPACT) FLOW_VARIANT=compact_pass1 DETAILED_ROUTE_END_ITERATION=1 do-5_2_route

# Step 3: the full detailed route, with its passes capped
$(COMPACT)/5_route.odb: $(COMPACT)/5_1_grt.odb
	$(DROUTE_LOCK) $(ORFS_COMPACT) DETAILED_ROUTE_ARGS='$(COMPACT_ROUTE_ARGS)' do-5_2_route
	$(ORFS_COMPACT) do-5_3_fillcell do-5_route do-5_route.sdc

$(COMPACT)/6_final.gds: $(COMPACT)/5_route.odb $(STAMPS)/compact_final.sha256
	$(ORFS_COMPACT) do-finish do-gds

# The Vt-swap pass of release 1.1 on the routed layout, its final report, the checks at every corner in both
# modes, then the GDS. Sign-off, the own checks and the views read this variant.
COMPACT_VT = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_vt
$(STAMPS)/compact_vt.sha256: $(COMPACT_SETTINGS) $(COMPACT_DIR)/vt_pass.tcl flow/eco_vt.tcl eco/sticky_lanes/setup_swap.tcl \
                             flow/shift_hold.tcl flow/final_pre.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: compact-vt compact-check
compact-vt: $(COMPACT_VT)/6_final.gds

$(COMPACT_VT)/6_final.gds: $(COMPACT)/6_final.gds $(STAMPS)/compact_vt.sha256
	@mkdir -p $(COMPACT_VT)
	cp $(COMPACT)/scan_chains.txt $(COMPACT_VT)/
	$(ORFS_COMPACT) FLOW_VARIANT=compact_vt run RUN_SCRIPT=$(COMPACT_DIR)/vt_pass.tcl RUN_LOG_NAME_STEM=6_0_vt
	$(ORFS_COMPACT) FLOW_VARIANT=compact_vt do-6_report
	$(MAKE) --no-print-directory compact-check
	$(ORFS_COMPACT) FLOW_VARIANT=compact_vt do-gds

compact-check:
	$(MAKE) --no-print-directory sticky-check STICKY_CHECK_DB=$(COMPACT_VT)/6_final.odb \
	  STICKY_CHECK_SPEF=$(COMPACT_VT)/6_final.spef STICKY_CHECK_WORK=build/compact/check

# ==============================================================================
# Floorplan check of the derivative, on its own outline and utilization (specification, section Derivative
# compact). It must fail on the release's floorplan, and the release's check must fail on the derivative's.

COMPACT_FLOORPLAN = FLOORPLAN_DIE="182.952 130.680" FLOORPLAN_UTILIZATION="65.3 1"

.PHONY: check-floorplan-compact check-floorplan-compact-bad
check-floorplan-compact: $(COMPACT)/3_3_place_gp.odb
	$(COMPACT_FLOORPLAN) FLOORPLAN_DB=$(COMPACT)/2_floorplan.odb PLACED_DB=$< FLOW_SETTINGS=$(COMPACT_DIR)/config.mk \
	  $(CHECK_FLOORPLAN)

check-floorplan-compact-bad: $(COMPACT)/3_3_place_gp.odb $(RESULTS)/3_3_place_gp.odb
	@mkdir -p build/compact
	@if $(COMPACT_FLOORPLAN) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(RESULTS)/3_3_place_gp.odb \
	    FLOW_SETTINGS=$(COMPACT_DIR)/config.mk $(CHECK_FLOORPLAN) > build/compact/floorplan_bad.log 2>&1; then \
	  echo "the derivative's floorplan check passed the release's outline"; exit 1; fi
	@grep '^MISS' build/compact/floorplan_bad.log
	@grep -q '^MISS: die 198.828 x 142.020' build/compact/floorplan_bad.log \
	  || { echo "the derivative's floorplan check failed, but not on the outline"; exit 1; }
	@if FLOORPLAN_DB=$(COMPACT)/2_floorplan.odb PLACED_DB=$(COMPACT)/3_3_place_gp.odb FLOW_SETTINGS=flow/config.mk \
	    $(CHECK_FLOORPLAN) > build/compact/floorplan_released.log 2>&1; then \
	  echo "the release's floorplan check passed the derivative's outline"; exit 1; fi
	@grep '^MISS' build/compact/floorplan_released.log
	@grep -q '^MISS: utilization .*target 56 +- 1' build/compact/floorplan_released.log \
	  || { echo "the release's floorplan check failed, but not on utilization"; exit 1; }
	@echo "each floorplan check failed on the other outline, as it must"

# The same on the floorplans alone, for CI, which leaves out the derivative's placement and so its scan chains
.PHONY: ci-compact-floorplan
ci-compact-floorplan: $(COMPACT)/2_floorplan.odb $(RESULTS)/2_floorplan.odb
	@mkdir -p build/compact
	$(COMPACT_FLOORPLAN) FLOORPLAN_DB=$(COMPACT)/2_floorplan.odb PLACED_DB=none FLOW_SETTINGS=$(COMPACT_DIR)/config.mk \
	  $(CHECK_FLOORPLAN)
	@if $(COMPACT_FLOORPLAN) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=none \
	    FLOW_SETTINGS=$(COMPACT_DIR)/config.mk $(CHECK_FLOORPLAN) > build/compact/floorplan_bad_ci.log 2>&1; then \
	  echo "the derivative's floorplan check passed the release's outline"; exit 1; fi
	@grep -q '^MISS: die 198.828 x 142.020' build/compact/floorplan_bad_ci.log \
	  || { cat build/compact/floorplan_bad_ci.log; echo "the derivative's floorplan check failed, but not on the outline"; exit 1; }
	@echo "the derivative's floorplan check failed on the release's outline, as it must"

# ==============================================================================
# Own checks on the derivative's layout, with its own chain list

COMPACT_OWN = OWN_DB=$(COMPACT_VT)/6_final.odb OWN_SPEF=$(COMPACT_VT)/6_final.spef \
              OWN_CHAINS=$(COMPACT_VT)/scan_chains.txt OWN_WORK=build/own_checks_compact

.PHONY: own-signoff-compact
own-signoff-compact:
	@passed=0; failed=0; \
	for target in gray-report clock-report vt-report scan-sim sticky-fourstate fourstate-netlist \
	              check-floorplan-compact; do \
	  echo "=== $$target (compact)"; \
	  if $(MAKE) --no-print-directory $$target $(COMPACT_OWN) FOURSTATE_DB=$(COMPACT_VT)/6_final.odb \
	       FOURSTATE_WORK=build/own_checks_compact/fourstate_netlist; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Release 2.0 alone from a clean checkout: every stage of the derivative, its sign-off (figures written to
# runs/signoff.csv) and its own checks. Every part runs, and the target fails if any fails.

.PHONY: signoff-compact
signoff-compact: compact-vt sticky-src
	@status=0; \
	signoff run signoff/kearsarge_rx_compact.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-signoff-compact || status=1; \
	exit $$status

# ==============================================================================
# Reports for the run records: timing of a saved database at both corners (placed by default), the layout picture,
# the global route's congestion map and the first detailed-route pass by unit

COMPACT_TIMING_DB ?= $(COMPACT)/3_3_place_gp.odb

.PHONY: compact-timing-report compact-picture compact-congestion compact-pass1-report
compact-timing-report:
	TIMING_DB=$(COMPACT_TIMING_DB) TIMING_SDC=constraints/func.sdc $(ORFS_COMPACT) run \
	  RUN_SCRIPT=scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_report_$(basename $(notdir $(COMPACT_TIMING_DB)))

compact-picture:
	@mkdir -p build/compact
	echo 'read_db $(COMPACT_TIMING_DB)' > build/compact/picture.tcl
	echo 'write_def build/compact/picture.def' >> build/compact/picture.tcl
	openroad -no_init -exit build/compact/picture.tcl
	python3 scripts/layout_picture.py build/compact/picture.def build/compact/layout.png
