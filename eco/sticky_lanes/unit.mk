# Unit benches of deskew_ctrl and ahb_regs on the patched copy (Icarus), and their mutants

STICKY_UNIT_WORK = $(STICKY_WORK)/unit
STICKY_UNIT_MODULES = deskew_ctrl ahb_regs
STICKY_UNIT_MUTANTS = $(sort $(wildcard tests/cases/sticky_unit/*.sed))
STICKY_UNIT_LIBRARY = $(STICKY_SRC)/rtl/clock_gate.v $(STICKY_SRC)/rtl/sync_2ff.v \
                      $(STICKY_SRC)/tb/models/ICGx1_ASAP7_75t_L.v
STICKY_UNIT_SECONDS = 60

# Shell function: unit_sim MODULE FOLDER builds the module's bench on the copy in FOLDER and runs it. It returns 0 on
# BENCH PASS, 1 on BENCH FAIL and 2 when the bench did not build or reach a verdict.
STICKY_UNIT_SIM = unit_sim() { \
  iverilog -g2012 -o $$2/bench.vvp -s $${1}_unit_tb $(STICKY_DIR)/$${1}_unit_tb.sv $$2/$$1.v $(STICKY_UNIT_LIBRARY) \
    > $$2/build.log 2>&1 || { echo "$$1: bench did not build ($$2/build.log)"; return 2; }; \
  timeout $(STICKY_UNIT_SECONDS) vvp -n $$2/bench.vvp > $$2/run.log 2>&1; \
  verdict=$$(grep -v '^ *$$' $$2/run.log | tail -1); \
  case "$$verdict" in \
    "BENCH PASS") grep -q 'BENCH FAIL' $$2/run.log && return 1; return 0;; \
    "BENCH FAIL"*) return 1;; \
    *) echo "$$1: no verdict ($$2/run.log)"; return 2;; \
  esac; }

.PHONY: sticky-unit-bench sticky-unit-bench-bad

sticky-unit-bench: $(STICKY_SRC)/.applied
	@rm -rf $(STICKY_UNIT_WORK)/patched
	@$(STICKY_UNIT_SIM); status=0; \
	for module in $(STICKY_UNIT_MODULES); do \
	  folder=$(STICKY_UNIT_WORK)/patched/$$module; \
	  mkdir -p $$folder; \
	  cp $(STICKY_SRC)/rtl/$$module.v $$folder/; \
	  unit_sim $$module $$folder; result=$$?; \
	  grep ' FAIL ' $$folder/run.log 2>/dev/null | head -20; \
	  printf '%-12s %s\n' $$module "$$(grep -v '^ *$$' $$folder/run.log 2>/dev/null | tail -1)"; \
	  [ $$result = 0 ] || status=1; \
	done; \
	exit $$status

# Every mutant must change its module and end its bench with BENCH FAIL. A mutant that does not build or reach a
# verdict is not counted as caught.
sticky-unit-bench-bad: $(STICKY_SRC)/.applied
	@rm -rf $(STICKY_UNIT_WORK)/mutants
	@$(STICKY_UNIT_SIM); wrong=0; \
	[ -n "$(STICKY_UNIT_MUTANTS)" ] || { echo "no mutants in tests/cases/sticky_unit"; exit 1; }; \
	for mutant in $(STICKY_UNIT_MUTANTS); do \
	  name=$$(basename $$mutant .sed); \
	  module=$${name%%.*}; \
	  folder=$(STICKY_UNIT_WORK)/mutants/$$name; \
	  mkdir -p $$folder; \
	  sed -f $$mutant $(STICKY_SRC)/rtl/$$module.v > $$folder/$$module.v; \
	  if cmp -s $(STICKY_SRC)/rtl/$$module.v $$folder/$$module.v; then \
	    echo "$$name: the mutant does not change $$module.v"; wrong=1; continue; fi; \
	  unit_sim $$module $$folder; result=$$?; \
	  case $$result in \
	    0) echo "$$name: passed, not caught"; wrong=1;; \
	    1) echo "$$name: failed, first check: $$(grep -m 1 ' FAIL ' $$folder/run.log | sed 's/^ *//')";; \
	    *) wrong=1;; \
	  esac; \
	done; \
	if [ $$wrong = 0 ]; then echo "every mutant failed"; fi; \
	test $$wrong = 0
