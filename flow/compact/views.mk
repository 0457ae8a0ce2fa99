# Hand-off views of release 2.0, the derivative compact

VIEWS_COMPACT = build/views_compact
RELEASED_ABSTRACT = $(FINAL_RESULTS)/kearsarge_rx.lef

# Release 1.0's abstract, written the way the views target writes it
$(RELEASED_ABSTRACT): $(FINAL_RESULTS)/6_final.gds
	grep -v '^set_driving_cell' $(FINAL_RESULTS)/6_1_fill.sdc > $(FINAL_RESULTS)/views_no_drive.sdc
	$(ORFS) FLOW_VARIANT=eco_vt run RUN_SCRIPT=scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_pins \
	  CORNERS=slow VIEWS_SDC=views_no_drive.sdc

# The same views as those of release 1.1, from the compact_vt variant. The derivative's pins sit at other positions
# in the smaller die, so its abstract is held to release 1.0's by name, direction, layer, edge and order along each
# edge rather than by shape.
.PHONY: views-compact
# Outputs: kearsarge_rx.gds kearsarge_rx.lef kearsarge_rx_slow.lib kearsarge_rx_fast.lib kearsarge_rx.v kearsarge_rx_physical.v
# kearsarge_rx_slow.spef kearsarge_rx_fast.spef kearsarge_rx_func.sdc kearsarge_rx_shift.sdc kearsarge_rx_{func,shift}_resolved.sdc
views-compact: $(COMPACT_VT)/6_final.gds $(RELEASED_ABSTRACT)
	@rm -rf $(VIEWS_COMPACT)
	@mkdir -p $(VIEWS_COMPACT)
	cp $(COMPACT_VT)/6_final.gds $(VIEWS_COMPACT)/kearsarge_rx.gds
# Liberty, one corner a session
	grep -v '^set_driving_cell' $(COMPACT_VT)/6_1_fill.sdc > $(COMPACT_VT)/views_no_drive.sdc
	for corner in slow fast; do \
	  $(ORFS_COMPACT) FLOW_VARIANT=compact_vt run RUN_SCRIPT=scripts/views_abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_SDC=views_no_drive.sdc || exit 1; \
	  cp $(COMPACT_VT)/kearsarge_rx_$$corner.lib $(VIEWS_COMPACT)/ || exit 1; \
	  python3 scripts/lib_note.py $(VIEWS_COMPACT)/kearsarge_rx_$$corner.lib $$corner $(COMPACT_VT)/6_final.odb \
	    $(VIEWS_COMMIT) || exit 1; \
	done
# Abstract, its supply pins and its pin order
	python3 scripts/lef_top_layers.py $(COMPACT_VT)/kearsarge_rx.lef $(VIEWS_COMPACT)/kearsarge_rx.lef M8 M9
	FLOW_HOME=$(FLOW_HOME) LEF=$(VIEWS_COMPACT)/kearsarge_rx.lef openroad -no_init -exit scripts/lef_check.tcl
	python3 scripts/lef_pin_order.py $(RELEASED_ABSTRACT) $(VIEWS_COMPACT)/kearsarge_rx.lef
# Netlists
	{ echo "// Routed netlist of kearsarge_rx, written by OpenROAD write_verilog in the flow's final report from" \
	    "$(COMPACT_VT)/6_final.odb (commit $(VIEWS_COMMIT))"; cat $(COMPACT_VT)/6_final.v; } \
	  > $(VIEWS_COMPACT)/kearsarge_rx.v
	DB=$(COMPACT_VT)/6_final.odb NETLIST=$(VIEWS_COMPACT)/kearsarge_rx_physical.v COMMIT=$(VIEWS_COMMIT) \
	  openroad -no_init -exit scripts/physical_netlist.tcl
# Parasitics and constraints
	cp $(COMPACT_VT)/6_final.spef $(VIEWS_COMPACT)/kearsarge_rx_slow.spef
	cp $(COMPACT_VT)/6_final.spef $(VIEWS_COMPACT)/kearsarge_rx_fast.spef
	cp constraints/func.sdc $(VIEWS_COMPACT)/kearsarge_rx_func.sdc
	cp constraints/shift.sdc $(VIEWS_COMPACT)/kearsarge_rx_shift.sdc
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) DB=$(COMPACT_VT)/6_final.odb SPEF=$(COMPACT_VT)/6_final.spef SDC=constraints/$$mode.sdc \
	    OUT=$(VIEWS_COMPACT)/kearsarge_rx_$${mode}_resolved.sdc COMMIT=$(VIEWS_COMMIT) \
	    openroad -no_init -exit scripts/resolved_sdc.tcl > $(VIEWS_COMPACT)/resolved_$$mode.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS_COMPACT)

# The pin-order check must fail on two swapped neighbours and on a pin moved to another edge, and pass an abstract
# scaled to the compact die
PIN_ORDER_CASES = tests/cases/pin_order
PIN_ORDER_WORK = build/compact/pin_order

.PHONY: lef-pin-order-bad
lef-pin-order-bad:
	@mkdir -p $(PIN_ORDER_WORK)
	@if python3 scripts/lef_pin_order.py $(PIN_ORDER_CASES)_released.lef $(PIN_ORDER_CASES)_swapped.lef \
	    > $(PIN_ORDER_WORK)/swapped.log 2>&1; then echo "lef_pin_order passed two swapped pins"; exit 1; fi
	@grep '^MISS' $(PIN_ORDER_WORK)/swapped.log
	@grep -q '^MISS: south order parts at pin 2 from the west end: hclk, released core_clk' $(PIN_ORDER_WORK)/swapped.log \
	  || { echo "lef_pin_order failed, but not on the swapped pins"; exit 1; }
	@if python3 scripts/lef_pin_order.py $(PIN_ORDER_CASES)_released.lef $(PIN_ORDER_CASES)_moved.lef \
	    > $(PIN_ORDER_WORK)/moved.log 2>&1; then echo "lef_pin_order passed a pin on another edge"; exit 1; fi
	@grep '^MISS' $(PIN_ORDER_WORK)/moved.log
	@grep -q '^MISS: pin dec_valid on the west edge, released east' $(PIN_ORDER_WORK)/moved.log \
	  || { echo "lef_pin_order failed, but not on the moved pin"; exit 1; }
	@python3 scripts/lef_pin_order.py $(PIN_ORDER_CASES)_released.lef $(PIN_ORDER_CASES)_scaled.lef \
	    > $(PIN_ORDER_WORK)/scaled.log 2>&1 \
	  || { cat $(PIN_ORDER_WORK)/scaled.log; echo "lef_pin_order failed on the scaled abstract"; exit 1; }
	@tail -n 1 $(PIN_ORDER_WORK)/scaled.log
	@echo "lef_pin_order failed on the swapped and the moved pin and passed the scaled abstract, as it must"
