# Release 1.1, functional ECO sticky_lanes: STICKY names the lanes of a loss of lock.
#
# The released RTL, bench and model stay as they are. The patches in eco/sticky_lanes/ are applied to a copy in
# build/eco/sticky_lanes/src, which the ECO's synthesis, benches and sign-off configuration read.

STICKY_DIR = eco/sticky_lanes
STICKY_WORK = build/eco/sticky_lanes
STICKY_SRC = $(STICKY_WORK)/src
STICKY_PATCHES = $(sort $(wildcard $(STICKY_DIR)/*.patch))
# What the patches may touch, copied from the released tree first
STICKY_BASE_FILES = $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v tb/*.mk tb/models/*.v model/*.py))

.PHONY: sticky-src
sticky-src: $(STICKY_SRC)/.applied

# The copy is made again whenever a patch or a released file changes
$(STICKY_SRC)/.applied: $(STICKY_PATCHES) $(STICKY_BASE_FILES) $(STICKY_DIR)/sticky_lanes.mk
	rm -rf $(STICKY_SRC)
	mkdir -p $(STICKY_SRC)
	cp --parents $(STICKY_BASE_FILES) $(STICKY_SRC)/
	for patch in $(STICKY_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(STICKY_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Benches of the patched copy
include $(STICKY_DIR)/bench.mk
include $(STICKY_DIR)/unit.mk

# ==============================================================================
# ECO stage: synthesis of the patched copy with the release's settings, the changed cones, their patch into the
# signed-off eco_vt database, the route of the touched nets, the release's Vt-swap pass, the corner checks and GDS.
# Results in the sticky_lanes variant (sign-off's), sticky_lanes_route (the routed patch) and sticky_lanes_repair
# (the routed patch after the repair of its route, before the Vt pass).

STICKY_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/sticky_lanes
STICKY_ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/sticky_lanes_route
STICKY_ROUTE_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/sticky_lanes_route
STICKY_ROUTE_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/sticky_lanes_route
STICKY_REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/kearsarge_rx/sticky_lanes_repair
STICKY_REPAIR_LOGS = $(FLOW_WORK)/logs/asap7/kearsarge_rx/sticky_lanes_repair
STICKY_REPAIR_REPORTS = $(FLOW_WORK)/reports/asap7/kearsarge_rx/sticky_lanes_repair
STICKY_RTL = $(addprefix $(STICKY_SRC)/,$(VERILOG_FILES))
STICKY_CONES = $(STICKY_WORK)/cones
SC_LIBRARIES = '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*[LS]VT_SS_nldm_2*'

.PHONY: sticky-synth eco-sticky-lanes sticky-check
sticky-synth: $(STICKY_RESULTS)/1_2_yosys.v
eco-sticky-lanes: $(STICKY_RESULTS)/6_final.gds

# The patched RTL's content, since the copy is written again whenever a patch changes
$(STAMPS)/sticky_synth.sha256: $(STICKY_SRC)/.applied flow/config.mk constraints/func.sdc FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STICKY_RTL) flow/config.mk constraints/func.sdc; echo '$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/sticky_cones.sha256: eco/sticky_lanes/cones.tcl eco/sticky_lanes/cone_compare.py eco/sticky_lanes/cone_patch.py
$(STAMPS)/sticky_route.sha256: eco/sticky_lanes/eco_patch.tcl eco/sticky_lanes/eco_route.tcl eco/sticky_lanes/eco_route.sh \
                               eco/sticky_lanes/eco_wires.py eco/sticky_lanes/wire_io.tcl eco/sticky_lanes/eco_finish.tcl flow/config.mk \
                               flow/grt_pre.tcl constraints/func.sdc
$(STAMPS)/sticky_repair.sha256: eco/sticky_lanes/eco_repair.sh eco/sticky_lanes/eco_repair_def.tcl \
                                eco/sticky_lanes/eco_rule_check.tcl eco/sticky_lanes/eco_corner_fix.tcl \
                                eco/sticky_lanes/eco_reroute.tcl eco/sticky_lanes/eco_wires.py \
                                eco/sticky_lanes/eco_repair_finish.tcl eco/sticky_lanes/wire_io.tcl flow/config.mk \
                                flow/grt_pre.tcl constraints/func.sdc
$(STAMPS)/sticky_final.sha256: eco/sticky_lanes/vt_pass.tcl eco/sticky_lanes/setup_swap.tcl eco/sticky_lanes/eco_check.tcl \
                               flow/eco_vt.tcl \
                               flow/shift_hold.tcl flow/final_pre.tcl flow/config.mk constraints/func.sdc \
                               constraints/shift.sdc

$(STICKY_RESULTS)/1_2_yosys.v: $(STAMPS)/sticky_synth.sha256
	$(ORFS) FLOW_VARIANT=sticky_lanes VERILOG_FILES='$(STICKY_RTL)' clean_synth
	$(ORFS) FLOW_VARIANT=sticky_lanes VERILOG_FILES='$(STICKY_RTL)' synth

# Each netlist written out gate by gate, and the patch. A file is replaced only when its content changes, and a
# stamp beside it records the run, so that later stages follow content, not dates.
$(STICKY_CONES)/old.dump.done: $(RESULTS)/1_2_yosys.v $(STAMPS)/sticky_cones.sha256
	@mkdir -p $(@D)
	CONE_NETLIST=../base/1_2_yosys.v CONE_SDC=../base/1_synth.sdc CONE_DUMP=$(abspath $(STICKY_CONES)/old.dump.new) \
	  $(ORFS) FLOW_VARIANT=sticky_lanes run RUN_SCRIPT=eco/sticky_lanes/cones.tcl RUN_LOG_NAME_STEM=cones_old
	@cd $(@D) && if cmp -s old.dump.new old.dump; then rm old.dump.new; else mv old.dump.new old.dump; fi
	@touch $@

$(STICKY_CONES)/new.dump.done: $(STICKY_RESULTS)/1_2_yosys.v $(STAMPS)/sticky_cones.sha256
	@mkdir -p $(@D)
	CONE_NETLIST=1_2_yosys.v CONE_SDC=1_synth.sdc CONE_DUMP=$(abspath $(STICKY_CONES)/new.dump.new) \
	  $(ORFS) FLOW_VARIANT=sticky_lanes run RUN_SCRIPT=eco/sticky_lanes/cones.tcl RUN_LOG_NAME_STEM=cones_new
	@cd $(@D) && if cmp -s new.dump.new new.dump; then rm new.dump.new; else mv new.dump.new new.dump; fi
	@touch $@

$(STICKY_CONES)/old.dump: $(STICKY_CONES)/old.dump.done ;
$(STICKY_CONES)/new.dump: $(STICKY_CONES)/new.dump.done ;

$(STICKY_CONES)/patch.list.done: $(STICKY_CONES)/old.dump $(STICKY_CONES)/new.dump
	cd $(STICKY_CONES) && python3 $(CURDIR)/eco/sticky_lanes/cone_patch.py old.dump new.dump $(SC_LIBRARIES) \
	  patch.list.new | tee patch.log
	@cd $(@D) && if cmp -s patch.list.new patch.list; then rm patch.list.new; else mv patch.list.new patch.list; fi
	@touch $@

$(STICKY_CONES)/patch.list: $(STICKY_CONES)/patch.list.done ;

# The patch on the signed-off layout, the route of its nets in a scratch session with every other net held, their
# wires carried into the patched database, then the final report with extraction
$(STICKY_ROUTE_RESULTS)/6_final.odb: $(STICKY_CONES)/patch.list $(FINAL_RESULTS)/6_final.gds $(STAMPS)/sticky_route.sha256
	ECO_PATCH=$(abspath $(STICKY_CONES)/patch.list) ECO_CHAINS=$(abspath $(RESULTS)/scan_chains.txt) \
	  $(ORFS) FLOW_VARIANT=sticky_lanes_route run RUN_SCRIPT=eco/sticky_lanes/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_patch
	$(DROUTE_LOCK) eco/sticky_lanes/eco_route.sh $(STICKY_ROUTE_RESULTS) $(STICKY_ROUTE_LOGS) $(STICKY_ROUTE_REPORTS) \
	  $(ORFS) FLOW_VARIANT=sticky_lanes_route
	python3 eco/sticky_lanes/eco_wires.py $(STICKY_ROUTE_RESULTS)/5_eco_routed.def \
	  $(STICKY_ROUTE_RESULTS)/eco_routed_nets.txt $(STICKY_ROUTE_RESULTS)/eco_wires.txt
	$(ORFS) FLOW_VARIANT=sticky_lanes_route run RUN_SCRIPT=eco/sticky_lanes/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish
	cp $(STICKY_ROUTE_RESULTS)/5_eco_placed.sdc $(STICKY_ROUTE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=sticky_lanes_route do-6_report

# The repair of the route at the violations of corner spacing and end-of-line rules that the router's checker finds
# between the ECO's wires and held ones, then its final report with extraction
$(STICKY_REPAIR_RESULTS)/6_final.odb: $(STICKY_ROUTE_RESULTS)/6_final.odb $(STAMPS)/sticky_repair.sha256
	$(DROUTE_LOCK) eco/sticky_lanes/eco_repair.sh $(STICKY_ROUTE_RESULTS) $(STICKY_REPAIR_RESULTS) $(STICKY_REPAIR_LOGS) \
	  $(STICKY_REPAIR_REPORTS) $(ORFS) FLOW_VARIANT=sticky_lanes_repair
	$(ORFS) FLOW_VARIANT=sticky_lanes_repair do-6_report

# The release's Vt-swap pass, its final report, the checks at every corner in both modes, then the GDS
$(STICKY_RESULTS)/6_final.gds: $(STICKY_REPAIR_RESULTS)/6_final.odb $(STAMPS)/sticky_final.sha256
	$(ORFS) FLOW_VARIANT=sticky_lanes run RUN_SCRIPT=eco/sticky_lanes/vt_pass.tcl RUN_LOG_NAME_STEM=6_0_vt
	$(ORFS) FLOW_VARIANT=sticky_lanes do-6_report
	$(MAKE) --no-print-directory sticky-check
	$(ORFS) FLOW_VARIANT=sticky_lanes do-gds

# Hold, signal slew and clock-pin slew at SS, TT and FF in both modes, one session each
STICKY_CHECK_DB ?= $(STICKY_RESULTS)/6_final.odb
STICKY_CHECK_SPEF ?= $(STICKY_RESULTS)/6_final.spef
STICKY_CHECK_WORK ?= $(STICKY_WORK)/check
sticky-check:
	@mkdir -p $(STICKY_CHECK_WORK)
	@rm -f $(STICKY_CHECK_WORK)/*.log
	@for corner in SS TT FF; do for mode in func shift; do echo $$corner $$mode; done; done | \
	  xargs -P 3 -L 1 sh -c 'CORNER=$$0 MODE=$$1 FLOW_HOME=$(FLOW_HOME) DB=$(STICKY_CHECK_DB) SPEF=$(STICKY_CHECK_SPEF) \
	    openroad -no_init -exit eco/sticky_lanes/eco_check.tcl > $(STICKY_CHECK_WORK)/$$0_$$1.log 2>&1; \
	    echo "exit $$?" >> $(STICKY_CHECK_WORK)/$$0_$$1.log'
	@status=0; for corner in SS TT FF; do for mode in func shift; do \
	  log=$(STICKY_CHECK_WORK)/$${corner}_$$mode.log; \
	  grep -h '^CHECK\|^MISS' $$log || { echo "no result at $$corner $$mode"; status=1; }; \
	  grep -qx 'exit 0' $$log || status=1; \
	done; done; exit $$status

# ==============================================================================
# Own checks on the ECO's layout, with its own chain list

STICKY_OWN = OWN_DB=$(STICKY_RESULTS)/6_final.odb OWN_SPEF=$(STICKY_RESULTS)/6_final.spef \
             OWN_CHAINS=$(STICKY_ROUTE_RESULTS)/scan_chains.txt OWN_WORK=build/own_checks_sticky_lanes

.PHONY: own-signoff-sticky scan-sim-sticky-stale
own-signoff-sticky:
	@passed=0; failed=0; \
	for target in gray-report clock-report vt-report scan-sim sticky-fourstate fourstate-netlist check-floorplan; do \
	  echo "=== $$target (sticky_lanes)"; \
	  if $(MAKE) --no-print-directory $$target $(STICKY_OWN) FOURSTATE_DB=$(STICKY_RESULTS)/6_final.odb \
	       FOURSTATE_WORK=build/own_checks_sticky_lanes/fourstate_netlist; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release's chain list on the ECO's netlist must fail: three core chains are longer by the new flops
scan-sim-sticky-stale:
	@mkdir -p build/own_checks_sticky_lanes
	@if FLOW_HOME=$(FLOW_HOME) DB=$(STICKY_RESULTS)/6_final.odb CHAINS=$(RESULTS)/scan_chains.txt \
	    WORK=build/own_checks_sticky_lanes/scan_stale scripts/scan_sim.sh > build/own_checks_sticky_lanes/scan_stale.log 2>&1; then \
	  echo "scan_sim passed the ECO netlist with the release's chain list"; exit 1; fi
	@grep '^SCAN\|_errors [1-9]' build/own_checks_sticky_lanes/scan_stale.log | head; \
	grep -q 'scan_chain[0-9]*_errors [1-9]' build/own_checks_sticky_lanes/scan_stale.log \
	  || { echo "scan_sim failed, but not on a chain's data"; exit 1; }
	@echo "scan_sim failed with the release's chain list on the ECO netlist, as it must"

# The same checks on the release's layout and on the routed patch before the Vt-swap pass, for the ECO's record
.PHONY: sticky-check-before sticky-check-route
sticky-check-before:
	$(MAKE) --no-print-directory sticky-check STICKY_CHECK_DB=$(FINAL_RESULTS)/6_final.odb \
	  STICKY_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef STICKY_CHECK_WORK=$(STICKY_WORK)/check_before

sticky-check-route:
	$(MAKE) --no-print-directory sticky-check STICKY_CHECK_DB=$(STICKY_ROUTE_RESULTS)/6_final.odb \
	  STICKY_CHECK_SPEF=$(STICKY_ROUTE_RESULTS)/6_final.spef STICKY_CHECK_WORK=$(STICKY_WORK)/check_route

# The pin comparison of the views must fail on an abstract with one pin's direction turned round
.PHONY: lef-pins-bad own-checks-bad-sticky
lef-pins-bad:
	@mkdir -p $(STICKY_WORK)
	@sed '0,/DIRECTION INPUT/s//DIRECTION OUTPUT/' $(FINAL_RESULTS)/kearsarge_rx.lef > $(STICKY_WORK)/pins_bad.lef
	@if python3 scripts/lef_pins_compare.py $(FINAL_RESULTS)/kearsarge_rx.lef $(STICKY_WORK)/pins_bad.lef \
	    > $(STICKY_WORK)/pins_bad.log 2>&1; then echo "lef_pins_compare passed a pin turned round"; exit 1; fi
	@grep '^MISS' $(STICKY_WORK)/pins_bad.log
	@echo "lef_pins_compare failed on the pin turned round, as it must"

# The ECO's own checks on their bad inputs
own-checks-bad-sticky:
	@failed=0; \
	for target in scan-sim-sticky-stale fourstate-netlist-bad lef-pins-bad sticky-bench-released \
	              sticky-ctrl-bench-released; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
