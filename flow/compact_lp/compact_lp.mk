# Release 2.4: power recovery compact_lp with the relock mend (Kearsarge-RX specification, sections Power recovery
# compact_lp and Relock mend).
#
# The function is release 2.2's patched copy (make marker-src) with the power patch flow/compact_lp/power.patch,
# which gates each SRAM's clock with the macro's own chip enable, and the relock mend flow/compact_lp/relock.patch,
# which empties the deskew queues at every return to search. relock_tb.patch adds the relock case to the main bench.
# The copy is synthesized with release 1.1's settings, and that synthesis is both the netlist of the layout and the
# reference of equivalence. Release 2.0's locked floorplan files build the floorplan from it (outline, pin places and
# order, SRAM places, power grid), and release 2.1's stages follow: the spare fabric after global placement, the
# tree, hold repair at global route, the capped detailed route and the Vt-swap pass. Only the clock-tree hooks are
# this flow's own (flow/compact_lp/cts_pre.tcl and cts.tcl). Each stage is a kept target whose inputs are hashed,
# and detailed routes take the machine's route lock (DROUTE_LOCK).

LP_DIR = flow/compact_lp
LP_WORK = build/compact_lp
LP_SRC = $(LP_WORK)/src
LP_RTL = $(addprefix $(LP_SRC)/,$(VERILOG_FILES))
LP = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_lp
LP_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/compact_lp
LP_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/compact_lp
LP_PASS1 = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_lp_pass1
LP_PASS1_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/compact_lp_pass1
LP_VT = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_lp_vt

ORFS_LP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LP_DIR)/config.mk \
          WORK_HOME=$(FLOW_WORK) VERILOG_FILES='$(LP_RTL)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
          FLOW_VARIANT=compact_lp RELEASED_PINS_DB=$(abspath $(COMPACT_RELEASED_PINS))

# ==============================================================================
# The patched copy: release 2.2's, with the power patch

.PHONY: lp-src
lp-src: $(LP_SRC)/.applied

$(LP_SRC)/.applied: $(MARKER_SRC)/.applied $(LP_DIR)/power.patch $(LP_DIR)/relock.patch $(LP_DIR)/relock_tb.patch \
                    $(LP_DIR)/compact_lp.mk
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(MARKER_SRC)/rtl $(MARKER_SRC)/tb $(MARKER_SRC)/model $(LP_SRC)/
	patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(LP_DIR)/power.patch
	patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(LP_DIR)/relock.patch
	patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(LP_DIR)/relock_tb.patch
	touch $@

# Release 2.3's function, without the relock mend, under release 2.4's bench
LP_UNMENDED_SRC = $(LP_WORK)/unmended/src

$(LP_UNMENDED_SRC)/.applied: $(MARKER_SRC)/.applied $(LP_DIR)/power.patch $(LP_DIR)/relock_tb.patch $(LP_DIR)/compact_lp.mk
	rm -rf $(LP_UNMENDED_SRC)
	mkdir -p $(LP_UNMENDED_SRC)
	cp -r $(MARKER_SRC)/rtl $(MARKER_SRC)/tb $(LP_UNMENDED_SRC)/
	patch -s -p1 -d $(LP_UNMENDED_SRC) --no-backup-if-mismatch < $(LP_DIR)/power.patch
	patch -s -p1 -d $(LP_UNMENDED_SRC) --no-backup-if-mismatch < $(LP_DIR)/relock_tb.patch
	touch $@

# ==============================================================================
# Stages

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route-pass1 lp-route lp-final lp-vt lp-check
lp-synth: $(LP)/1_synth.odb
lp-floorplan: $(LP)/2_floorplan.odb
lp-place: $(LP)/3_3_place_gp.odb
lp-cts: $(LP)/4_cts.odb
lp-grt: $(LP)/5_1_grt.odb
lp-route-pass1: $(LP_PASS1)/5_2_route.odb
lp-route: $(LP)/5_route.odb
lp-final: $(LP)/6_final.gds
lp-vt: $(LP_VT)/6_final.gds

LP_SETTINGS = $(SPARE_SETTINGS) $(LP_DIR)/config.mk
$(STAMPS)/lp_synth.sha256: $(LP_SRC)/.applied flow/config.mk constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LP_RTL) flow/config.mk constraints/func.sdc; echo '$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/lp_floorplan.sha256: $(LP_SETTINGS) $(COMPACT_DIR)/floorplan.tcl flow/scan.tcl flow/macro_place.tcl \
                               $(COMPACT_DIR)/pin_place.tcl flow/pdn.tcl
$(STAMPS)/lp_place.sha256: $(LP_SETTINGS) $(SPARE_DIR)/place_post.tcl $(SPARE_DIR)/spares.tcl flow/scan.tcl
$(STAMPS)/lp_cts.sha256: $(LP_SETTINGS) $(COMPACT_DIR)/padding.tcl $(LP_DIR)/cts_pre.tcl $(LP_DIR)/cts.tcl \
                         flow/resize_pre.tcl flow/cts.tcl flow/scan.tcl flow/port_buffers.tcl flow/shift_hold.tcl \
                         constraints/func.sdc constraints/shift.sdc
$(STAMPS)/lp_grt.sha256: $(LP_SETTINGS) $(COMPACT_DIR)/padding.tcl $(COMPACT_DIR)/grt_pre.tcl $(SPARE_DIR)/grt_post.tcl \
                         flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/lp_final.sha256: $(LP_SETTINGS) flow/final_pre.tcl
$(STAMPS)/lp_vt.sha256: $(LP_SETTINGS) $(LP_DIR)/vt_pass.tcl $(SPARE_DIR)/vt_pass.tcl flow/eco_vt.tcl eco/sticky_lanes/setup_swap.tcl \
                        flow/shift_hold.tcl flow/final_pre.tcl constraints/func.sdc constraints/shift.sdc

# Synthesis of the patched copy with release 1.1's settings (flow/config.mk)
$(LP)/1_synth.odb: $(STAMPS)/lp_synth.sha256
	$(ORFS) FLOW_VARIANT=compact_lp VERILOG_FILES='$(LP_RTL)' clean_synth
	$(ORFS) FLOW_VARIANT=compact_lp VERILOG_FILES='$(LP_RTL)' synth

# Release 2.0's floorplan files on the new netlist
$(LP)/2_floorplan.odb: $(LP)/1_synth.odb $(COMPACT_RELEASED_PINS) $(STAMPS)/lp_floorplan.sha256
	$(ORFS_LP) do-floorplan

# Global placement, the fabric and the scan chains
$(LP)/3_3_place_gp.odb: $(LP)/2_floorplan.odb $(STAMPS)/lp_place.sha256
	$(ORFS_LP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LP)/4_cts.odb: $(LP)/3_3_place_gp.odb $(STAMPS)/lp_cts.sha256
	$(ORFS_LP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Step 1: global route, with hold repaired in both modes, on a saved database
$(LP)/5_1_grt.odb: $(LP)/4_cts.odb $(STAMPS)/lp_grt.sha256
	$(ORFS_LP) do-5_1_grt

# Step 2: the first detailed-route passes alone, in a variant of their own, as in releases 2.0 and 2.1
$(LP_PASS1)/5_2_route.odb: $(LP)/5_1_grt.odb
	@mkdir -p $(@D)
	cp $(LP)/5_1_grt.odb $(LP)/5_1_grt.sdc $(LP)/route.guide $(@D)/
	$(DROUTE_LOCK) $(ORFS_LP) FLOW_VARIANT=compact_lp_pass1 DETAILED_ROUTE_END_ITERATION=1 do-5_2_route

# Step 3: the full detailed route, with release 2.0's cap on its passes
$(LP)/5_route.odb: $(LP)/5_1_grt.odb
	$(DROUTE_LOCK) $(ORFS_LP) DETAILED_ROUTE_ARGS='$(COMPACT_ROUTE_ARGS)' do-5_2_route
	$(ORFS_LP) do-5_3_fillcell do-5_route do-5_route.sdc

$(LP)/6_final.gds: $(LP)/5_route.odb $(STAMPS)/lp_final.sha256
	$(ORFS_LP) do-finish do-gds

# Slew, setup and hold ECO on the routed database, routing every signal wire again from its guide with the full
# route's cap on the passes, then its final report (flow/compact_lp/eco.tcl)
LP_ECO = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_lp_eco

.PHONY: lp-eco
lp-eco: $(LP_ECO)/6_final.odb

$(STAMPS)/lp_eco.sha256: $(LP_SETTINGS) $(LP_DIR)/eco.tcl $(COMPACT_DIR)/grt_pre.tcl flow/shift_hold.tcl \
                         constraints/func.sdc constraints/shift.sdc

$(LP_ECO)/6_final.odb: $(LP)/6_final.gds $(STAMPS)/lp_eco.sha256
	@mkdir -p $(LP_ECO)
	cp $(LP)/scan_chains.txt $(LP_ECO)/
	$(DROUTE_LOCK) $(ORFS_LP) FLOW_VARIANT=compact_lp_eco DETAILED_ROUTE_ARGS='$(COMPACT_ROUTE_ARGS)' run RUN_SCRIPT=$(LP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_LP) FLOW_VARIANT=compact_lp_eco do-6_report

# Release 2.1's Vt-swap pass to a 6 ps hold margin, on the ECO's final database (flow/compact_lp/vt_pass.tcl;
# release 2.1's own script reads release 2.1's database), its final report, the checks at every corner in both modes,
# then the GDS. Sign-off, the own checks and the views read this variant.
$(LP_VT)/6_final.gds: $(LP_ECO)/6_final.odb $(STAMPS)/lp_vt.sha256
	@mkdir -p $(LP_VT)
	cp $(LP)/scan_chains.txt $(LP_VT)/
	$(ORFS_LP) FLOW_VARIANT=compact_lp_vt run RUN_SCRIPT=$(LP_DIR)/vt_pass.tcl RUN_LOG_NAME_STEM=6_0_vt
	$(ORFS_LP) FLOW_VARIANT=compact_lp_vt do-6_report
	$(MAKE) --no-print-directory lp-check
	$(ORFS_LP) FLOW_VARIANT=compact_lp_vt do-gds

lp-check:
	$(MAKE) --no-print-directory sticky-check STICKY_CHECK_DB=$(LP_VT)/6_final.odb \
	  STICKY_CHECK_SPEF=$(LP_VT)/6_final.spef STICKY_CHECK_WORK=$(LP_WORK)/check

# ==============================================================================
# The reference of the cell-level changes: release 2.3's netlist through release 2.1's flow unchanged but for the
# SRAM-gate tree hooks, from the same placement, to global route. It differs from release 2.3's stages only in the
# setup margin, which it leaves at the release's 0 ps.
LP_REF = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_lp_ref

.PHONY: lp-ref-grt
lp-ref-grt: $(LP_REF)/5_1_grt.odb

$(LP_REF)/3_3_place_gp.odb: $(LP)/3_3_place_gp.odb
	@mkdir -p $(@D)
	cp $(LP)/1_synth.odb $(LP)/1_synth.sdc $(LP)/1_2_yosys.v $(LP)/2_floorplan.odb $(LP)/2_floorplan.sdc \
	  $(LP)/scan_chains.txt $(@D)/
	cp $(LP)/3_3_place_gp.odb $@

$(LP_REF)/5_1_grt.odb: $(LP_REF)/3_3_place_gp.odb $(STAMPS)/lp_cts.sha256 $(STAMPS)/lp_grt.sha256
	$(ORFS_LP) FLOW_VARIANT=compact_lp_ref SETUP_SLACK_MARGIN=0 do-3_4_place_resized do-3_5_place_dp do-3_place \
	  do-3_place.sdc do-cts do-5_1_grt

# ==============================================================================
# The lever reference of the SRAM clock gate: release 2.2's function without the power patch (its resynthesis,
# make marker-synth) through release 2.1's flow unchanged, to global route. The SRAM gate's saving is read against
# it at global route (run record Power recovery compact_lp). It has its own pinned thread count, so that it runs
# beside release 2.3's stages.
LP_UNGATED_CORES = 4
LP_UNGATED = $(FLOW_WORK)/results/asap7/kearsarge_rx/compact_lp_ungated
ORFS_LP_UNGATED = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_DIR)/config.mk \
                  WORK_HOME=$(FLOW_WORK) VERILOG_FILES='$(MARKER_RTL)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                  FLOW_VARIANT=compact_lp_ungated NUM_CORES=$(LP_UNGATED_CORES) RELEASED_PINS_DB=$(abspath $(COMPACT_RELEASED_PINS))

.PHONY: lp-ungated-grt
lp-ungated-grt: $(LP_UNGATED)/5_1_grt.odb

$(LP_UNGATED)/1_synth.odb: $(MARKER_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D)
	cp $(MARKER_RESULTS)/1_2_yosys.v $(MARKER_RESULTS)/1_synth.sdc $(@D)/
	cp $(MARKER_RESULTS)/1_synth.odb $@

$(LP_UNGATED)/2_floorplan.odb: $(LP_UNGATED)/1_synth.odb $(COMPACT_RELEASED_PINS) $(STAMPS)/compact_floorplan.sha256
	$(ORFS_LP_UNGATED) do-floorplan

$(LP_UNGATED)/3_3_place_gp.odb: $(LP_UNGATED)/2_floorplan.odb $(STAMPS)/spare_place.sha256
	$(ORFS_LP_UNGATED) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LP_UNGATED)/4_cts.odb: $(LP_UNGATED)/3_3_place_gp.odb $(STAMPS)/spare_cts.sha256
	$(ORFS_LP_UNGATED) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

$(LP_UNGATED)/5_1_grt.odb: $(LP_UNGATED)/4_cts.odb $(STAMPS)/spare_grt.sha256
	$(ORFS_LP_UNGATED) do-5_1_grt

# ==============================================================================
# The main bench with the relock case on the patched copy: every run of sign-off's list must pass. On release 2.3's
# function the relock case must fail and every other run pass.

LP_BENCH_WORK = $(LP_WORK)/bench
LP_BENCH_RTL = $(subst $(MARKER_SRC)/,$(LP_SRC)/,$(MARKER_BENCH_RTL))
LP_UNMENDED_RTL = $(subst $(MARKER_SRC)/,$(LP_UNMENDED_SRC)/,$(MARKER_BENCH_RTL))
LP_RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") for run in \
                 json.load(open("$(LP_DIR)/design.json"))["bench"]["plusargs"]))')
LP_RELOCK_RUN = test=sticky_lanes
LP_OTHER_RUNS = $(filter-out $(LP_RELOCK_RUN),$(LP_RUNS))

.PHONY: lp-bench lp-bench-released
$(LP_BENCH_WORK)/main/obj/kearsarge_rx_tb: $(LP_SRC)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_MAIN_FLAGS) -Mdir $(@D) -o kearsarge_rx_tb $(LP_BENCH_RTL) $(LP_SRC)/tb/models/*.v \
	  $(LP_SRC)/tb/kearsarge_rx_tb.sv > $(LP_BENCH_WORK)/main.build.log 2>&1 \
	  || (tail -20 $(LP_BENCH_WORK)/main.build.log; exit 1)

lp-bench: $(LP_BENCH_WORK)/main/obj/kearsarge_rx_tb
	$(call sticky_run,$<,$(LP_BENCH_WORK)/main/runs,$(LP_RUNS))
	@grep -h '^relock' $(LP_BENCH_WORK)/main/runs/$(LP_RELOCK_RUN).log
	$(call sticky_expect,pass,$(LP_BENCH_WORK)/main/runs,$(LP_RUNS))

$(LP_BENCH_WORK)/unmended/obj/kearsarge_rx_tb: $(LP_UNMENDED_SRC)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_MAIN_FLAGS) -Mdir $(@D) -o kearsarge_rx_tb $(LP_UNMENDED_RTL) $(LP_UNMENDED_SRC)/tb/models/*.v \
	  $(LP_UNMENDED_SRC)/tb/kearsarge_rx_tb.sv > $(LP_BENCH_WORK)/unmended.build.log 2>&1 \
	  || (tail -20 $(LP_BENCH_WORK)/unmended.build.log; exit 1)

lp-bench-released: $(LP_BENCH_WORK)/unmended/obj/kearsarge_rx_tb
	$(call sticky_run,$<,$(LP_BENCH_WORK)/unmended/runs,$(LP_RUNS))
	$(call sticky_expect,pass,$(LP_BENCH_WORK)/unmended/runs,$(LP_OTHER_RUNS))
	$(call sticky_expect,fail,$(LP_BENCH_WORK)/unmended/runs,$(LP_RELOCK_RUN))
	@grep -h 'FAIL relock' $(LP_BENCH_WORK)/unmended/runs/$(LP_RELOCK_RUN).log \
	  || { echo "$(LP_RELOCK_RUN) failed, but not in the relock case"; exit 1; }
	@echo "release 2.3 fails the relock case, as it must"

# ==============================================================================
# Own checks on release 2.3's layout, with its own chain list. Every spare is free, so the spare check keeps release
# 2.1's full rules with the distance rule and an empty list in use, and the four-state netlist leaves out every spare
# as in release 2.1. The chains, the SLVT share, the utilization and the clock sinks count the spares.

LP_OWN = OWN_DB=$(LP_VT)/6_final.odb OWN_SPEF=$(LP_VT)/6_final.spef OWN_CHAINS=$(LP_VT)/scan_chains.txt \
         OWN_WORK=build/own_checks_compact_lp SPARE_CHECK_DB=$(LP_VT)/6_final.odb \
         SPARE_CHECK_WORK=build/own_checks_compact_lp/spare_check FOURSTATE_DB=$(LP_VT)/6_final.odb \
         FOURSTATE_WORK=build/own_checks_compact_lp/fourstate_netlist
# Utilization at the floorplan with the fabric: release 2.3's synthesis in release 2.0's core (66.1%, floorplan log)
# and about 200 um2 of spare cells (specification, section Spare cells)
LP_FLOORPLAN = FLOORPLAN_DIE="182.952 130.680" FLOORPLAN_UTILIZATION="67.0 1"

.PHONY: lp-fourstate check-floorplan-compact-lp check-floorplan-compact-lp-bad own-signoff-compact-lp
# No control output unknown after reset in the patched RTL, with four-state values
lp-fourstate: $(LP_SRC)/.applied
	mkdir -p $(LP_WORK)/fourstate_rtl
	iverilog -g2012 -o $(LP_WORK)/fourstate_rtl/fourstate.vvp -s fourstate_tb $(LP_SRC)/tb/fourstate_tb.v \
	  $(LP_RTL) $(LP_SRC)/tb/models/*.v
	vvp -n $(LP_WORK)/fourstate_rtl/fourstate.vvp > $(LP_WORK)/fourstate_rtl/fourstate.log 2>&1 || true
	@cat $(LP_WORK)/fourstate_rtl/fourstate.log
	@grep -q '^FOURSTATE PASS' $(LP_WORK)/fourstate_rtl/fourstate.log

check-floorplan-compact-lp: $(LP)/3_3_place_gp.odb
	$(LP_FLOORPLAN) FLOORPLAN_DB=$(LP)/2_floorplan.odb SPARES_DB=$< PLACED_DB=$< \
	  FLOW_SETTINGS=$(LP_DIR)/config.mk $(CHECK_FLOORPLAN)

# The check must fail on a design without the fabric, release 2.3's own floorplan
check-floorplan-compact-lp-bad: $(LP)/3_3_place_gp.odb
	@mkdir -p $(LP_WORK)
	@if $(LP_FLOORPLAN) FLOORPLAN_DB=$(LP)/2_floorplan.odb SPARES_DB=$(LP)/2_floorplan.odb PLACED_DB=$< \
	    FLOW_SETTINGS=$(LP_DIR)/config.mk $(CHECK_FLOORPLAN) > $(LP_WORK)/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a design without spare cells"; exit 1; fi
	@grep '^MISS' $(LP_WORK)/floorplan_bad.log
	@grep -q '^MISS: no spare cells' $(LP_WORK)/floorplan_bad.log \
	  || { echo "the floorplan check failed, but not on the missing spare cells"; exit 1; }
	@echo "the floorplan check failed on a design without spare cells, as it must"

LP_OWN_CHECKS = gray-report clock-report vt-report scan-sim lp-fourstate fourstate-netlist check-floorplan-compact-lp \
                spare-check
LP_OWN_BAD = check-floorplan-compact-lp-bad spare-check-bad scan-sim-bad fourstate-netlist-bad

own-signoff-compact-lp:
	@passed=0; failed=0; \
	for target in $(LP_OWN_CHECKS) $(LP_OWN_BAD); do \
	  echo "=== $$target (compact_lp)"; \
	  edit=; if [ $$target = fourstate-netlist ]; then edit=$(SPARE_DIR)/without_spares.tcl; fi; \
	  if EDIT=$$edit $(MAKE) --no-print-directory $$target $(LP_OWN); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==============================================================================
# Release 2.4 alone from a clean checkout: every stage, its sign-off (figures written to runs/signoff.csv) and its
# own checks. Release 2.0's floorplan database is the start of its frozen items. Every part runs, and the target
# fails if any fails.

.PHONY: signoff-compact-lp
signoff-compact-lp: lp-vt lp-src $(COMPACT)/2_floorplan.odb
	@status=0; \
	signoff run signoff/kearsarge_rx_compact_lp.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-signoff-compact-lp || status=1; \
	exit $$status

# Hand-off views
include $(LP_DIR)/views.mk

# Unit bench of the SRAM wrappers and its mutants
include $(LP_DIR)/unit.mk

# Unit bench of the mended lane_deskew and its mutants
include $(LP_DIR)/relock_unit.mk

# ==============================================================================
# Reports for the run record: timing of a saved database (global route by default) and the layout picture, spare
# cells in red

LP_TIMING_DB ?= $(LP)/5_1_grt.odb

.PHONY: lp-timing-report lp-picture
lp-timing-report:
	TIMING_DB=$(LP_TIMING_DB) TIMING_SDC=constraints/func.sdc $(ORFS_LP) run \
	  RUN_SCRIPT=scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_report_$(basename $(notdir $(LP_TIMING_DB)))

lp-picture: $(LP_VT)/6_final.gds
	@mkdir -p $(LP_WORK)
	echo 'read_db $(LP_VT)/6_final.odb' > $(LP_WORK)/picture.tcl
	echo 'write_def $(LP_WORK)/picture.def' >> $(LP_WORK)/picture.tcl
	openroad -no_init -exit $(LP_WORK)/picture.tcl
	python3 scripts/layout_picture.py $(LP_WORK)/picture.def $(LP_WORK)/layout.png
