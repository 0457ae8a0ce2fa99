# Unit bench of lane_deskew on the patched copy (Icarus), its mutants, and its run on release 2.1's lane_deskew

MARKER_UNIT_WORK = $(MARKER_WORK)/unit
MARKER_UNIT_BENCH = $(MARKER_DIR)/lane_deskew_unit_tb.sv
MARKER_UNIT_MUTANTS = $(sort $(wildcard tests/cases/marker_unit/*.sed))
MARKER_UNIT_LIBRARY = $(MARKER_SRC)/rtl/clock_gate.v $(MARKER_SRC)/tb/models/ICGx1_ASAP7_75t_L.v
MARKER_UNIT_SECONDS = 60

# Shell function: marker_unit_sim FOLDER builds the bench on FOLDER/lane_deskew.v and runs it. It returns 0 on
# BENCH PASS, 1 on BENCH FAIL and 2 when the bench did not build or reach a verdict.
MARKER_UNIT_SIM = marker_unit_sim() { \
  iverilog -g2012 -o $$1/bench.vvp -s lane_deskew_unit_tb $(MARKER_UNIT_BENCH) $$1/lane_deskew.v \
    $(MARKER_UNIT_LIBRARY) > $$1/build.log 2>&1 || { echo "bench did not build ($$1/build.log)"; return 2; }; \
  timeout $(MARKER_UNIT_SECONDS) vvp -n $$1/bench.vvp > $$1/run.log 2>&1; \
  verdict=$$(grep -v '^ *$$' $$1/run.log | tail -1); \
  case "$$verdict" in \
    "BENCH PASS") grep -q 'BENCH FAIL' $$1/run.log && return 1; return 0;; \
    "BENCH FAIL"*) return 1;; \
    *) echo "no verdict ($$1/run.log)"; return 2;; \
  esac; }

.PHONY: marker-unit-bench marker-unit-bench-bad marker-unit-bench-released

marker-unit-bench: $(MARKER_SRC)/.applied
	@rm -rf $(MARKER_UNIT_WORK)/patched
	@mkdir -p $(MARKER_UNIT_WORK)/patched
	@cp $(MARKER_SRC)/rtl/lane_deskew.v $(MARKER_UNIT_WORK)/patched/
	@$(MARKER_UNIT_SIM); marker_unit_sim $(MARKER_UNIT_WORK)/patched; result=$$?; \
	grep ' FAIL ' $(MARKER_UNIT_WORK)/patched/run.log | head -20; \
	grep '  random: ' $(MARKER_UNIT_WORK)/patched/run.log; \
	printf 'lane_deskew  %s\n' "$$(grep -v '^ *$$' $(MARKER_UNIT_WORK)/patched/run.log | tail -1)"; \
	test $$result = 0

# Every mutant must change lane_deskew.v and end the bench with BENCH FAIL. A mutant that does not build or reach a
# verdict is not counted as caught.
marker-unit-bench-bad: $(MARKER_SRC)/.applied
	@rm -rf $(MARKER_UNIT_WORK)/mutants
	@$(MARKER_UNIT_SIM); wrong=0; \
	[ -n "$(MARKER_UNIT_MUTANTS)" ] || { echo "no mutants in tests/cases/marker_unit"; exit 1; }; \
	for mutant in $(MARKER_UNIT_MUTANTS); do \
	  name=$$(basename $$mutant .sed); \
	  folder=$(MARKER_UNIT_WORK)/mutants/$$name; \
	  mkdir -p $$folder; \
	  sed -f $$mutant $(MARKER_SRC)/rtl/lane_deskew.v > $$folder/lane_deskew.v; \
	  if cmp -s $(MARKER_SRC)/rtl/lane_deskew.v $$folder/lane_deskew.v; then \
	    echo "$$name: the mutant does not change lane_deskew.v"; wrong=1; continue; fi; \
	  marker_unit_sim $$folder; result=$$?; \
	  case $$result in \
	    0) echo "$$name: passed, not caught"; wrong=1;; \
	    1) echo "$$name: failed, first check: $$(grep -m 1 ' FAIL ' $$folder/run.log | sed 's/^ *//')";; \
	    *) echo "$$name: not caught"; wrong=1;; \
	  esac; \
	done; \
	if [ $$wrong = 0 ]; then echo "every mutant failed"; fi; \
	test $$wrong = 0

# Release 2.1's lane_deskew matches on a history of zeros, and the bench must fail on it
marker-unit-bench-released: $(MARKER_SRC)/.applied
	@rm -rf $(MARKER_UNIT_WORK)/released
	@mkdir -p $(MARKER_UNIT_WORK)/released
	@cp $(STICKY_SRC)/rtl/lane_deskew.v $(MARKER_UNIT_WORK)/released/
	@$(MARKER_UNIT_SIM); marker_unit_sim $(MARKER_UNIT_WORK)/released; result=$$?; \
	grep -m 3 ' FAIL ' $(MARKER_UNIT_WORK)/released/run.log; \
	printf 'lane_deskew of release 2.1  %s\n' "$$(grep -v '^ *$$' $(MARKER_UNIT_WORK)/released/run.log | tail -1)"; \
	if [ $$result = 1 ]; then echo "the unit bench failed on release 2.1, as it must"; \
	else echo "the unit bench did not fail on release 2.1"; exit 1; fi
