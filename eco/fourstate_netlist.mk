# Four-state simulation of a routed netlist

FOURSTATE_DB ?= build/flow/results/asap7/kearsarge_rx/eco_vt/6_final.odb
FOURSTATE_WORK ?= build/own_checks/fourstate_netlist
FOURSTATE_NETLIST = FLOW_HOME=$(FLOW_HOME) DB=$(FOURSTATE_DB) scripts/fourstate_netlist.sh

.PHONY: fourstate-netlist fourstate-netlist-bad
fourstate-netlist:
	WORK=$(FOURSTATE_WORK) $(FOURSTATE_NETLIST)

# The check must fail on a netlist whose AHB request toggle has lost its reset, and on hreadyout
fourstate-netlist-bad:
	@mkdir -p $(FOURSTATE_WORK)
	@if WORK=$(FOURSTATE_WORK)/bad EDIT=tests/cases/fourstate_unreset_toggle.tcl $(FOURSTATE_NETLIST) \
	    > $(FOURSTATE_WORK)/bad.log 2>&1; then \
	  echo "fourstate_netlist passed a request toggle without reset"; exit 1; fi
	@grep 'tied to\|^--- run\|never ended\|^FOURSTATE' $(FOURSTATE_WORK)/bad.log
	@grep -q 'tied to . in place of hresetn' $(FOURSTATE_WORK)/bad.log \
	  || { echo "fourstate_netlist failed, but the case did not cut the reset"; exit 1; }
	@for run in drawn inverse; do \
	  grep -q 'hreadyout x' $(FOURSTATE_WORK)/bad/run_$$run.log \
	    || { echo "fourstate_netlist failed, but run $$run has no unknown hreadyout"; exit 1; }; \
	done
	@echo "fourstate_netlist failed on the request toggle without reset, as it must"
