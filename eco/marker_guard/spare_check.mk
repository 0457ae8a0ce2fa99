# Spare check and four-state netlist of release 2.2, with the list of spares that the ECO takes into use

MARKER_SPARE_DB ?= $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard/6_final.odb
MARKER_SPARES_IN_USE ?= $(FLOW_WORK)/results/asap7/kearsarge_rx/marker_guard/spares_in_use.txt
MARKER_SPARE_WORK ?= build/eco/marker_guard/spare/check
MARKER_SPARE_CHECK = DB=$(MARKER_SPARE_DB) SPARES_IN_USE=$(MARKER_SPARES_IN_USE) WORK=$(MARKER_SPARE_WORK) \
                     openroad -no_init -exit scripts/spare_check_eco.tcl

.PHONY: marker-spare-check marker-spare-check-bad marker-spare-check-fixture
marker-spare-check:
	@mkdir -p $(MARKER_SPARE_WORK)
	@$(MARKER_SPARE_CHECK) > $(MARKER_SPARE_WORK)/spare_check.log 2>&1; \
	status=$$?; grep '^SPARE\|^MISS:\|^RULE:\|^Error' $(MARKER_SPARE_WORK)/spare_check.log; exit $$status

# Bad cases: each edit, the miss that it must give, and what it breaks
MARKER_SPARE_BAD = unlisted named_tied open_output flop_open not_spare missing untied chain_buffer
marker_miss_unlisted = spare_.*_NAND2x1_1 is in use but not on the in-use list
marker_kind_unlisted = a spare in use and not listed
marker_miss_named_tied = spare_.* is named in the in-use list but is still on tie net
marker_kind_named_tied = a named input still on a tie
marker_miss_open_output = spare_.* is on the in-use list, but its output .* drives nothing
marker_kind_open_output = a listed gate that drives nothing
marker_miss_flop_open = spare_.*_SDFHx1_.* is on the in-use list, but its QN drives nothing beyond its chain
marker_kind_flop_open = a listed flop that drives only its chain
marker_miss_not_spare = .* line [0-9]*: [^ ]* is not a spare cell
marker_kind_not_spare = a listed cell that is no spare
marker_miss_missing = .* line [0-9]*: spare spare_0_0_NAND2x1_0 is not in the design
marker_kind_missing = a listed spare that the design does not have
marker_miss_untied = spare_.*_NOR2x1_0/A is not tied by its cluster
marker_kind_untied = an untied input of a free gate
marker_miss_chain_buffer = spare_.*_SDFHx1_.*/QN is unconnected or out of its chain
marker_kind_chain_buffer = an unlisted spare buffer in a scan chain

# Release 2.1's bad cases that hold whether or not the cell that they damage is in use
MARKER_SPARE_RELEASED = incomplete flop_clk flop_se flop_si flop_qn
marker_miss_released_incomplete = cluster spare_[0-9]*_[0-9]* incomplete: no NOR2x1_1
marker_miss_released_flop_clk = spare_.*_SDFHx1_0/CLK is unconnected
marker_miss_released_flop_se = spare_.*_SDFHx1_0/SE is unconnected
marker_miss_released_flop_si = spare_.*_SDFHx1_0/SI is unconnected
marker_miss_released_flop_qn = spare_.*_SDFHx1_0/QN is unconnected

marker-spare-check-bad:
	@failed=0; \
	for case in $(MARKER_SPARE_BAD); do \
	  $(MAKE) --no-print-directory marker-spare-check-bad-$$case || failed=$$((failed + 1)); \
	done; \
	for case in $(MARKER_SPARE_RELEASED); do \
	  $(MAKE) --no-print-directory marker-spare-check-released-$$case || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

marker-spare-check-released-%:
	@mkdir -p $(MARKER_SPARE_WORK)
	@if EDIT=tests/cases/spare_bad_$*.tcl $(MARKER_SPARE_CHECK) > $(MARKER_SPARE_WORK)/spare_bad_$*.log 2>&1; then \
	  echo "spare_bad_$* passed the spare check"; exit 1; fi
	@grep -q '^MISS: $(marker_miss_released_$*)' $(MARKER_SPARE_WORK)/spare_bad_$*.log \
	  || { grep '^MISS\|^Error' $(MARKER_SPARE_WORK)/spare_bad_$*.log; \
	       echo "spare_bad_$* failed, but not on its own miss"; exit 1; }
	@echo "spare_bad_$* failed on its own miss, as it must"

marker-spare-check-bad-%:
	@mkdir -p $(MARKER_SPARE_WORK)
	@if EDIT=tests/cases/spare_eco_bad_$*.tcl $(MARKER_SPARE_CHECK) \
	    > $(MARKER_SPARE_WORK)/spare_eco_bad_$*.log 2>&1; then \
	  echo "spare_eco_bad_$* passed the spare check"; exit 1; fi
	@grep -q '^MISS: $(marker_miss_$*)' $(MARKER_SPARE_WORK)/spare_eco_bad_$*.log \
	  || { grep '^MISS\|^Error' $(MARKER_SPARE_WORK)/spare_eco_bad_$*.log; \
	       echo "spare_eco_bad_$* failed, but not on $(marker_kind_$*)"; exit 1; }
	@echo "spare_eco_bad_$* failed on $(marker_kind_$*), as it must"

# The spare fixture with a few spares in use, which writes its own in-use list: the check and every bad case in
# seconds, for CI
MARKER_SPARE_FIXTURE = build/eco/marker_guard/spare/fixture

$(MARKER_SPARE_FIXTURE)/used.odb: tests/cases/spare_fixture_used.tcl tests/cases/spare_fixture.tcl \
                                  flow/compact_spare/spares.tcl
	@mkdir -p $(MARKER_SPARE_FIXTURE)
	OUT=$@.tmp SPARES_IN_USE=$(MARKER_SPARE_FIXTURE)/spares_in_use.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit tests/cases/spare_fixture_used.tcl > $(MARKER_SPARE_FIXTURE)/used.log 2>&1 \
	  || { tail -20 $(MARKER_SPARE_FIXTURE)/used.log; exit 1; }
	@grep '^Fixture: .* in use' $(MARKER_SPARE_FIXTURE)/used.log
	mv $@.tmp $@

marker-spare-check-fixture: $(MARKER_SPARE_FIXTURE)/used.odb
	@$(MAKE) --no-print-directory marker-spare-check marker-spare-check-bad MARKER_SPARE_DB=$< \
	  MARKER_SPARES_IN_USE=$(MARKER_SPARE_FIXTURE)/spares_in_use.txt MARKER_SPARE_WORK=$(MARKER_SPARE_FIXTURE)/check

# ==============================================================================
# Four-state netlist without the free spares

MARKER_FOURSTATE_WORK ?= build/eco/marker_guard/fourstate
MARKER_FOURSTATE = FLOW_HOME=$(FLOW_HOME) DB=$(MARKER_SPARE_DB) SPARES_IN_USE=$(MARKER_SPARES_IN_USE) \
                   scripts/fourstate_netlist.sh

.PHONY: marker-fourstate-netlist marker-fourstate-netlist-bad
marker-fourstate-netlist:
	WORK=$(MARKER_FOURSTATE_WORK)/netlist EDIT=eco/marker_guard/without_free_spares.tcl $(MARKER_FOURSTATE)

# The check must fail when a used spare goes with the free ones: the netlist builds, and the control outputs
# that the removed spare reaches are unknown
marker-fourstate-netlist-bad:
	@mkdir -p $(MARKER_FOURSTATE_WORK)
	@if WORK=$(MARKER_FOURSTATE_WORK)/bad EDIT=tests/cases/fourstate_used_spare_removed.tcl $(MARKER_FOURSTATE) \
	    > $(MARKER_FOURSTATE_WORK)/bad.log 2>&1; then \
	  echo "fourstate_netlist passed a netlist without a used spare"; exit 1; fi
	@grep '^Spares:\|^--- run\|^FOURSTATE' $(MARKER_FOURSTATE_WORK)/bad.log
	@grep -q '^Spares: used spare .* removed' $(MARKER_FOURSTATE_WORK)/bad.log \
	  || { echo "fourstate_netlist failed, but no used spare was removed"; exit 1; }
	@test -s $(MARKER_FOURSTATE_WORK)/bad/fourstate.vvp \
	  || { echo "fourstate_netlist failed before its simulation"; exit 1; }
	@for run in drawn inverse; do \
	  grep -q '^FOURSTATE FAIL: [0-9]* unknown control outputs\|^FOURSTATE FAIL: the AHB slave hangs' \
	    $(MARKER_FOURSTATE_WORK)/bad/run_$$run.log \
	    || { echo "fourstate_netlist failed, but run $$run has no unknown control output"; exit 1; }; \
	done
	@echo "fourstate_netlist failed on unknown control outputs without a used spare, as it must"
