# Hand-off views of release 2.1

VIEWS_SPARE = build/views_compact_spare
STICKY_ABSTRACT = $(STICKY_RESULTS)/kearsarge_rx.lef
COMPACT_ABSTRACT = $(COMPACT_VT)/kearsarge_rx.lef

# Release 1.1's abstract, written as the views target writes it
$(STICKY_ABSTRACT): $(STICKY_RESULTS)/6_final.gds
	grep -v '^set_driving_cell' $(STICKY_RESULTS)/6_1_fill.sdc > $(STICKY_RESULTS)/views_no_drive.sdc
	$(ORFS) FLOW_VARIANT=sticky_lanes run RUN_SCRIPT=scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_pins \
	  CORNERS=slow VIEWS_SDC=views_no_drive.sdc

# Release 2.0's abstract
$(COMPACT_ABSTRACT): $(COMPACT_VT)/6_final.gds
	grep -v '^set_driving_cell' $(COMPACT_VT)/6_1_fill.sdc > $(COMPACT_VT)/views_no_drive.sdc
	$(ORFS_COMPACT) FLOW_VARIANT=compact_vt run RUN_SCRIPT=scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEWS_SDC=views_no_drive.sdc

# The views of release 2.1, from the compact_spare_vt variant. Its pins must keep release 1.1's names, directions,
# layers, edges and order, and equal release 2.0's pins in shape.
.PHONY: views-compact-spare
# Outputs: kearsarge_rx.gds kearsarge_rx.lef kearsarge_rx_slow.lib kearsarge_rx_fast.lib kearsarge_rx.v kearsarge_rx_physical.v
# kearsarge_rx_slow.spef kearsarge_rx_fast.spef kearsarge_rx_func.sdc kearsarge_rx_shift.sdc kearsarge_rx_{func,shift}_resolved.sdc
views-compact-spare: $(SPARE_VT)/6_final.gds $(STICKY_ABSTRACT) $(COMPACT_ABSTRACT)
	@rm -rf $(VIEWS_SPARE)
	@mkdir -p $(VIEWS_SPARE)
	cp $(SPARE_VT)/6_final.gds $(VIEWS_SPARE)/kearsarge_rx.gds
# Liberty, one corner a session
	grep -v '^set_driving_cell' $(SPARE_VT)/6_1_fill.sdc > $(SPARE_VT)/views_no_drive.sdc
	for corner in slow fast; do \
	  $(ORFS_SPARE) FLOW_VARIANT=compact_spare_vt run RUN_SCRIPT=scripts/views_abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_SDC=views_no_drive.sdc || exit 1; \
	  cp $(SPARE_VT)/kearsarge_rx_$$corner.lib $(VIEWS_SPARE)/ || exit 1; \
	  python3 scripts/lib_note.py $(VIEWS_SPARE)/kearsarge_rx_$$corner.lib $$corner $(SPARE_VT)/6_final.odb \
	    $(VIEWS_COMMIT) || exit 1; \
	done
# Abstract, its supply pins and its pins against releases 1.1 and 2.0
	python3 scripts/lef_top_layers.py $(SPARE_VT)/kearsarge_rx.lef $(VIEWS_SPARE)/kearsarge_rx.lef M8 M9
	FLOW_HOME=$(FLOW_HOME) LEF=$(VIEWS_SPARE)/kearsarge_rx.lef openroad -no_init -exit scripts/lef_check.tcl
	python3 scripts/lef_pin_order.py $(STICKY_ABSTRACT) $(VIEWS_SPARE)/kearsarge_rx.lef
	python3 scripts/lef_pins_compare.py $(COMPACT_ABSTRACT) $(SPARE_VT)/kearsarge_rx.lef
# Netlists
	{ echo "// Routed netlist of kearsarge_rx, written by OpenROAD write_verilog in the flow's final report from" \
	    "$(SPARE_VT)/6_final.odb (commit $(VIEWS_COMMIT))"; cat $(SPARE_VT)/6_final.v; } \
	  > $(VIEWS_SPARE)/kearsarge_rx.v
	DB=$(SPARE_VT)/6_final.odb NETLIST=$(VIEWS_SPARE)/kearsarge_rx_physical.v COMMIT=$(VIEWS_COMMIT) \
	  openroad -no_init -exit scripts/physical_netlist.tcl
# Parasitics and constraints
	cp $(SPARE_VT)/6_final.spef $(VIEWS_SPARE)/kearsarge_rx_slow.spef
	cp $(SPARE_VT)/6_final.spef $(VIEWS_SPARE)/kearsarge_rx_fast.spef
	cp constraints/func.sdc $(VIEWS_SPARE)/kearsarge_rx_func.sdc
	cp constraints/shift.sdc $(VIEWS_SPARE)/kearsarge_rx_shift.sdc
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) DB=$(SPARE_VT)/6_final.odb SPEF=$(SPARE_VT)/6_final.spef SDC=constraints/$$mode.sdc \
	    OUT=$(VIEWS_SPARE)/kearsarge_rx_$${mode}_resolved.sdc COMMIT=$(VIEWS_COMMIT) \
	    openroad -no_init -exit scripts/resolved_sdc.tcl > $(VIEWS_SPARE)/resolved_$$mode.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS_SPARE)
