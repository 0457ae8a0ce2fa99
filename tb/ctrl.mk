# Control and reset bench (Verilator) and the four-state simulation (Icarus)

CTRL_BUILD ?= build/ctrl_bench
# RTL files as design.json lists them, else every file in rtl/
CTRL_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
              2>/dev/null || echo $(sort $(wildcard rtl/*.v)))
CTRL_MODELS ?= $(sort $(wildcard tb/models/*.v))
CTRL_JOBS ?= 2
CTRL_BENCH := $(CTRL_BUILD)/obj/kearsarge_rx_ctrl_tb

# One run per entry; the same list goes to signoff as the bench's plusargs
CTRL_RUNS := \
  test=registers \
  test=window \
  test=first_access \
  test=lane_reset \
  test=core_reset \
  test=hclk_reset \
  test=core_reset_sweep \
  test=core_reset_copy_sweep \
  test=min_resets,seed=1 \
  test=min_resets,seed=2 \
  test=handshake_sweep \
  test=second_load

.PHONY: ctrl-bench ctrl-bench-build fourstate

ctrl-bench-build: $(CTRL_BENCH)

# Built as signoff builds benches: two-state, with unique initial values
$(CTRL_BENCH): tb/kearsarge_rx_ctrl_tb.sv $(CTRL_RTL) $(CTRL_MODELS)
	mkdir -p $(CTRL_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module kearsarge_rx_ctrl_tb --Mdir $(CTRL_BUILD)/obj -o kearsarge_rx_ctrl_tb -j $(CTRL_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  tb/kearsarge_rx_ctrl_tb.sv $(CTRL_RTL) $(CTRL_MODELS) > $(CTRL_BUILD)/build.log 2>&1 \
	  || (tail -20 $(CTRL_BUILD)/build.log; exit 1)

# Every run, two at a time; each passes only when its last line is BENCH PASS
ctrl-bench: $(CTRL_BENCH)
	@printf '%s\n' $(CTRL_RUNS) | xargs -P $(CTRL_JOBS) -I RUN sh -c \
	  'args=$$(echo RUN | sed "s/^/+/; s/,/ +/g"); log=$(CTRL_BUILD)/run.RUN.log; \
	   start=$$(date +%s.%N); $(CTRL_BENCH) +verilator+rand+reset+2 +verilator+seed+1 $$args > $$log 2>&1; \
	   seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	   verdict=$$(grep -v "^- \|^FIGURE " $$log | grep -v "^ *$$" | tail -1); \
	   printf "%-32s %6.1f s  %s\n" RUN $$seconds "$$verdict"'
	@fail=0; for run in $(CTRL_RUNS); do \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(CTRL_BUILD)/run.$$run.log | grep -v '^ *$$' | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(CTRL_BUILD)/run.$$run.log; then fail=1; fi; \
	done; \
	if [ $$fail = 0 ]; then echo "ctrl-bench: every run passed"; else echo "ctrl-bench: failed"; exit 1; fi

# No control output unknown after reset, with four-state values
fourstate: tb/fourstate_tb.v $(CTRL_RTL) $(CTRL_MODELS)
	mkdir -p $(CTRL_BUILD)
	iverilog -g2012 -o $(CTRL_BUILD)/fourstate.vvp -s fourstate_tb tb/fourstate_tb.v $(CTRL_RTL) $(CTRL_MODELS)
	vvp -n $(CTRL_BUILD)/fourstate.vvp > $(CTRL_BUILD)/fourstate.log 2>&1 || true
	@cat $(CTRL_BUILD)/fourstate.log
	@grep -q '^FOURSTATE PASS' $(CTRL_BUILD)/fourstate.log
