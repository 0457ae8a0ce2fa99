# Hand-off views of release 2.4

VIEWS_LP = build/views_compact_lp
# Release 2.0's pins, which releases 2.1 to 2.3 kept: the abstract of its floorplan database, which the sign-off's
# frozen items start from
LP_PINS_ABSTRACT = $(COMPACT)/kearsarge_rx_floorplan.lef

$(LP_PINS_ABSTRACT): $(COMPACT)/2_floorplan.odb
	echo 'read_db $(COMPACT)/2_floorplan.odb' > $(COMPACT)/floorplan_abstract.tcl
	echo 'write_abstract_lef -bloat_occupied_layers $@' >> $(COMPACT)/floorplan_abstract.tcl
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit $(COMPACT)/floorplan_abstract.tcl

# The views of release 2.4, from the compact_lp_vt variant. Release 2.4 drops into the place of releases 2.0 to 2.3, so
# the abstract's pins must equal release 2.0's in name, direction, layer, shape, edge and order.
.PHONY: views-compact-lp
# Outputs: kearsarge_rx.gds kearsarge_rx.lef kearsarge_rx_slow.lib kearsarge_rx_fast.lib kearsarge_rx.v kearsarge_rx_physical.v
# kearsarge_rx_slow.spef kearsarge_rx_fast.spef kearsarge_rx_func.sdc kearsarge_rx_shift.sdc kearsarge_rx_{func,shift}_resolved.sdc
views-compact-lp: $(LP_VT)/6_final.gds $(LP_PINS_ABSTRACT)
	@rm -rf $(VIEWS_LP)
	@mkdir -p $(VIEWS_LP)
	cp $(LP_VT)/6_final.gds $(VIEWS_LP)/kearsarge_rx.gds
# Liberty, one corner a session
	grep -v '^set_driving_cell' $(LP_VT)/6_1_fill.sdc > $(LP_VT)/views_no_drive.sdc
	for corner in slow fast; do \
	  $(ORFS_LP) FLOW_VARIANT=compact_lp_vt run RUN_SCRIPT=scripts/views_abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_SDC=views_no_drive.sdc || exit 1; \
	  cp $(LP_VT)/kearsarge_rx_$$corner.lib $(VIEWS_LP)/ || exit 1; \
	  python3 scripts/lib_note.py $(VIEWS_LP)/kearsarge_rx_$$corner.lib $$corner $(LP_VT)/6_final.odb \
	    $(VIEWS_COMMIT) || exit 1; \
	done
# Abstract, its supply pins and its pins against release 2.0
	python3 scripts/lef_top_layers.py $(LP_VT)/kearsarge_rx.lef $(VIEWS_LP)/kearsarge_rx.lef M8 M9
	FLOW_HOME=$(FLOW_HOME) LEF=$(VIEWS_LP)/kearsarge_rx.lef openroad -no_init -exit scripts/lef_check.tcl
	python3 scripts/lef_pin_order.py $(LP_PINS_ABSTRACT) $(LP_VT)/kearsarge_rx.lef
	python3 scripts/lef_pins_compare.py $(LP_PINS_ABSTRACT) $(LP_VT)/kearsarge_rx.lef
# Netlists
	{ echo "// Routed netlist of kearsarge_rx, written by OpenROAD write_verilog in the flow's final report from" \
	    "$(LP_VT)/6_final.odb (commit $(VIEWS_COMMIT))"; cat $(LP_VT)/6_final.v; } \
	  > $(VIEWS_LP)/kearsarge_rx.v
	DB=$(LP_VT)/6_final.odb NETLIST=$(VIEWS_LP)/kearsarge_rx_physical.v COMMIT=$(VIEWS_COMMIT) \
	  openroad -no_init -exit scripts/physical_netlist.tcl
# Parasitics and constraints
	cp $(LP_VT)/6_final.spef $(VIEWS_LP)/kearsarge_rx_slow.spef
	cp $(LP_VT)/6_final.spef $(VIEWS_LP)/kearsarge_rx_fast.spef
	cp constraints/func.sdc $(VIEWS_LP)/kearsarge_rx_func.sdc
	cp constraints/shift.sdc $(VIEWS_LP)/kearsarge_rx_shift.sdc
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) DB=$(LP_VT)/6_final.odb SPEF=$(LP_VT)/6_final.spef SDC=constraints/$$mode.sdc \
	    OUT=$(VIEWS_LP)/kearsarge_rx_$${mode}_resolved.sdc COMMIT=$(VIEWS_COMMIT) \
	    openroad -no_init -exit scripts/resolved_sdc.tcl > $(VIEWS_LP)/resolved_$$mode.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS_LP)
