# Reference model, cases and the top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
FFE_TAPS ?= 6

BENCH_WORK = build/bench
BENCH_TOP = kearsarge_rx_tb
BENCH_TESTS = workload ppm_fast ppm_slow lane_offset switch hreset spread pause lane_reset core_reset \
              all_reset
BENCH_PERIOD_NS = 0.94118

# RTL files as design.json lists them, else every file in rtl/
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                 2>/dev/null || echo rtl/*.v)
BENCH_FILES = $(DESIGN_FILES) $(wildcard tb/models/*.v) tb/kearsarge_rx_tb.sv

.PHONY: cases model-check bench

cases:
	$(PYTHON) model/make_cases.py --taps $(FFE_TAPS)

# The model's own checks, and the committed cases against a fresh generation
model-check:
	$(PYTHON) model/kearsarge_model.py check
	rm -rf $(BENCH_WORK)/cases
	$(PYTHON) model/make_cases.py --taps $(FFE_TAPS) --out $(BENCH_WORK)/cases > /dev/null
	for run in $(BENCH_TESTS); do \
	  diff -r -q tests/cases/$$run $(BENCH_WORK)/cases/$$run || exit 1; \
	done
	@echo "cases match the generator"

# Two-state with random initial values, as sign-off runs it
$(BENCH_WORK)/obj/$(BENCH_TOP): $(BENCH_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --build-jobs 3 --top-module $(BENCH_TOP) -Mdir $(BENCH_WORK)/obj -o $(BENCH_TOP) $(BENCH_FILES)

bench: $(BENCH_WORK)/obj/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_WORK)/obj/$(BENCH_TOP) +verilator+rand+reset+2 +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_WORK)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $(BENCH_WORK)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(BENCH_WORK)/$$run.log; then \
	    printf '%-12s pass  %6d ms\n' $$run $$milliseconds; \
	  else \
	    printf '%-12s FAIL  %6d ms  (%s)\n' $$run $$milliseconds $(BENCH_WORK)/$$run.log; failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_WORK)/workload.log || true; \
	exit $$failed
