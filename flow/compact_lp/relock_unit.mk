# Unit bench of lane_deskew with the relock mend (Icarus), its mutants, and its run on release 2.3's lane_deskew

RELOCK_UNIT_WORK = $(LP_WORK)/relock_unit
RELOCK_UNIT_BENCH = $(LP_DIR)/lane_deskew_unit_tb.sv
RELOCK_UNIT_MUTANTS = $(sort $(wildcard tests/cases/relock_unit/*.sed))
RELOCK_UNIT_LIBRARY = $(LP_SRC)/rtl/clock_gate.v $(LP_SRC)/tb/models/ICGx1_ASAP7_75t_L.v
RELOCK_UNIT_SECONDS = 60

# Shell function: relock_unit_sim FOLDER builds the bench on FOLDER/lane_deskew.v and runs it. It returns 0 on
# BENCH PASS, 1 on BENCH FAIL and 2 when the bench did not build or reach a verdict.
RELOCK_UNIT_SIM = relock_unit_sim() { \
  iverilog -g2012 -o $$1/bench.vvp -s lane_deskew_unit_tb $(RELOCK_UNIT_BENCH) $$1/lane_deskew.v \
    $(RELOCK_UNIT_LIBRARY) > $$1/build.log 2>&1 || { echo "bench did not build ($$1/build.log)"; return 2; }; \
  timeout $(RELOCK_UNIT_SECONDS) vvp -n $$1/bench.vvp > $$1/run.log 2>&1; \
  verdict=$$(grep -v '^ *$$' $$1/run.log | tail -1); \
  case "$$verdict" in \
    "BENCH PASS") grep -q 'BENCH FAIL' $$1/run.log && return 1; return 0;; \
    "BENCH FAIL"*) return 1;; \
    *) echo "no verdict ($$1/run.log)"; return 2;; \
  esac; }

.PHONY: relock-unit-bench relock-unit-bench-bad relock-unit-bench-released

relock-unit-bench: $(LP_SRC)/.applied
	@rm -rf $(RELOCK_UNIT_WORK)/patched
	@mkdir -p $(RELOCK_UNIT_WORK)/patched
	@cp $(LP_SRC)/rtl/lane_deskew.v $(RELOCK_UNIT_WORK)/patched/
	@$(RELOCK_UNIT_SIM); relock_unit_sim $(RELOCK_UNIT_WORK)/patched; result=$$?; \
	grep ' FAIL ' $(RELOCK_UNIT_WORK)/patched/run.log | head -20; \
	grep -E '  (marker sweep|random|coverage): ' $(RELOCK_UNIT_WORK)/patched/run.log; \
	printf 'lane_deskew  %s\n' "$$(grep -v '^ *$$' $(RELOCK_UNIT_WORK)/patched/run.log | tail -1)"; \
	test $$result = 0

# Every mutant must change lane_deskew.v and end the bench with BENCH FAIL. A mutant that does not build or reach a
# verdict is not counted as caught.
relock-unit-bench-bad: $(LP_SRC)/.applied
	@rm -rf $(RELOCK_UNIT_WORK)/mutants
	@$(RELOCK_UNIT_SIM); wrong=0; \
	[ -n "$(RELOCK_UNIT_MUTANTS)" ] || { echo "no mutants in tests/cases/relock_unit"; exit 1; }; \
	for mutant in $(RELOCK_UNIT_MUTANTS); do \
	  name=$$(basename $$mutant .sed); \
	  folder=$(RELOCK_UNIT_WORK)/mutants/$$name; \
	  mkdir -p $$folder; \
	  sed -f $$mutant $(LP_SRC)/rtl/lane_deskew.v > $$folder/lane_deskew.v; \
	  if cmp -s $(LP_SRC)/rtl/lane_deskew.v $$folder/lane_deskew.v; then \
	    echo "$$name: the mutant does not change lane_deskew.v"; wrong=1; continue; fi; \
	  relock_unit_sim $$folder; result=$$?; \
	  case $$result in \
	    0) echo "$$name: passed, not caught"; wrong=1;; \
	    1) echo "$$name: failed, first check: $$(grep -m 1 ' FAIL ' $$folder/run.log | sed 's/^ *//')";; \
	    *) echo "$$name: not caught"; wrong=1;; \
	  esac; \
	done; \
	if [ $$wrong = 0 ]; then echo "every mutant failed"; fi; \
	test $$wrong = 0

# Release 2.3's lane_deskew keeps its FIFO and takes the waiting words through a flush, and the bench must fail on it
relock-unit-bench-released: $(LP_SRC)/.applied $(LP_UNMENDED_SRC)/.applied
	@rm -rf $(RELOCK_UNIT_WORK)/released
	@mkdir -p $(RELOCK_UNIT_WORK)/released
	@cp $(LP_UNMENDED_SRC)/rtl/lane_deskew.v $(RELOCK_UNIT_WORK)/released/
	@$(RELOCK_UNIT_SIM); relock_unit_sim $(RELOCK_UNIT_WORK)/released; result=$$?; \
	grep -m 3 ' FAIL ' $(RELOCK_UNIT_WORK)/released/run.log; \
	printf 'lane_deskew of release 2.3  %s\n' "$$(grep -v '^ *$$' $(RELOCK_UNIT_WORK)/released/run.log | tail -1)"; \
	if [ $$result = 1 ]; then echo "the unit bench failed on release 2.3, as it must"; \
	else echo "the unit bench did not fail on release 2.3"; exit 1; fi
