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
