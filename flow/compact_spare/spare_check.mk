# Spare check of release 2.1, on the final database by default, and its bad cases

SPARE_CHECK_DB ?= $(SPARE_VT)/6_final.odb
SPARE_IN_USE ?= tests/cases/spares_in_use_empty.txt
SPARE_CHECK_WORK = build/spare_check
SPARE_CHECK = DB=$(SPARE_CHECK_DB) openroad -no_init -exit scripts/spare_check.tcl

.PHONY: spare-check spare-check-bad spare-check-bad-in-use
spare-check:
	@mkdir -p $(SPARE_CHECK_WORK)
	@IN_USE=$(SPARE_IN_USE) $(SPARE_CHECK) > $(SPARE_CHECK_WORK)/spare_check.log 2>&1; \
	status=$$?; grep '^SPARE:\|^MISS:\|^Error' $(SPARE_CHECK_WORK)/spare_check.log; exit $$status

# Bad cases: each edit of the database, the miss that it must give, and what it breaks
SPARE_BAD_EDITS = incomplete untied open_output flop_d flop_clk flop_se flop_si flop_qn distance
spare_miss_incomplete = cluster spare_[0-9]*_[0-9]* incomplete: no NOR2x1_1
spare_kind_incomplete = an incomplete cluster
spare_miss_untied = spare_.*_NAND2x1_0/A is not tied by its cluster
spare_kind_untied = an untied gate input
spare_miss_open_output = spare_.*_NAND2x1_0/Y drives net
spare_kind_open_output = a gate output on a net
spare_miss_flop_d = spare_.*_SDFHx1_0/D is not on the TIELO net
spare_kind_flop_d = an untied flop D
spare_miss_flop_clk = spare_.*_SDFHx1_0/CLK is unconnected
spare_kind_flop_clk = an unconnected flop CLK
spare_miss_flop_se = spare_.*_SDFHx1_0/SE is unconnected
spare_kind_flop_se = an unconnected flop SE
spare_miss_flop_si = spare_.*_SDFHx1_0/SI is unconnected
spare_kind_flop_si = an unconnected flop SI
spare_miss_flop_qn = spare_.*_SDFHx1_0/QN is unconnected
spare_kind_flop_qn = an unconnected flop QN
spare_miss_distance = distance rule
spare_kind_distance = the distance rule

spare-check-bad:
	@failed=0; \
	for case in $(SPARE_BAD_EDITS); do \
	  $(MAKE) --no-print-directory spare-check-bad-$$case || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory spare-check-bad-in-use || failed=$$((failed + 1)); \
	test $$failed -eq 0

spare-check-bad-%:
	@mkdir -p $(SPARE_CHECK_WORK)
	@if IN_USE=$(SPARE_IN_USE) EDIT=tests/cases/spare_bad_$*.tcl $(SPARE_CHECK) \
	    > $(SPARE_CHECK_WORK)/spare_bad_$*.log 2>&1; then \
	  echo "spare_bad_$* passed the spare check"; exit 1; fi
	@grep -q '^MISS: $(spare_miss_$*)' $(SPARE_CHECK_WORK)/spare_bad_$*.log \
	  || { grep '^MISS\|^Error' $(SPARE_CHECK_WORK)/spare_bad_$*.log; \
	       echo "spare_bad_$* failed, but not on $(spare_kind_$*)"; exit 1; }
	@echo "spare_bad_$* failed on $(spare_kind_$*), as it must"

spare-check-bad-in-use:
	@mkdir -p $(SPARE_CHECK_WORK)
	@if IN_USE=tests/cases/spares_in_use_bad.txt $(SPARE_CHECK) > $(SPARE_CHECK_WORK)/spares_in_use_bad.log 2>&1; then \
	  echo "spares_in_use_bad passed the spare check"; exit 1; fi
	@grep -q '^MISS: spare in use spare_0_0_NAND2x1_0 does not exist' $(SPARE_CHECK_WORK)/spares_in_use_bad.log \
	  || { grep '^MISS\|^Error' $(SPARE_CHECK_WORK)/spares_in_use_bad.log; \
	       echo "spares_in_use_bad failed, but not on the missing spare"; exit 1; }
	@echo "spares_in_use_bad failed on a spare in use that does not exist, as it must"

# The fabric of a small placed block (tests/cases/spare_fixture.tcl), its spare check and every bad case: seconds,
# so that spares.tcl and the spare check run in CI, which stops before the derivative's placement
SPARE_FIXTURE = build/spare_fixture

.PHONY: spare-check-fixture
$(SPARE_FIXTURE)/fabric.odb: tests/cases/spare_fixture.tcl $(SPARE_DIR)/spares.tcl
	@mkdir -p $(SPARE_FIXTURE)
	OUT=$@.tmp FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit tests/cases/spare_fixture.tcl > $(SPARE_FIXTURE)/fabric.log 2>&1 \
	  || { tail -20 $(SPARE_FIXTURE)/fabric.log; exit 1; }
	@grep '^Spares:\|^Fixture:' $(SPARE_FIXTURE)/fabric.log
	mv $@.tmp $@

spare-check-fixture: $(SPARE_FIXTURE)/fabric.odb
	$(MAKE) --no-print-directory spare-check spare-check-bad SPARE_CHECK_DB=$< SPARE_CHECK_WORK=$(SPARE_FIXTURE)/check
