# Benches of release 1.1, built from the patched copy in build/eco/sticky_lanes/src. The same benches built on the
# released RTL must fail every run that reads the lane fields of STICKY.

STICKY_BENCH_WORK = $(STICKY_WORK)/bench
STICKY_PERIOD_NS = 0.94118
STICKY_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STICKY_DIR)/design.json"))["files"]))')
STICKY_RELEASED_RTL = $(sort $(wildcard rtl/*.v))
STICKY_MODELS = $(STICKY_SRC)/tb/models/*.v

# Runs, with a comma for each space between plusargs. The base runs are those of release 1.0.
STICKY_MAIN_BASE_RUNS = test=workload test=ppm_fast test=ppm_slow test=lane_offset test=switch test=hreset \
                        test=spread test=pause test=lane_reset test=core_reset test=all_reset
STICKY_MAIN_RUNS = test=sticky_stop0 test=sticky_stop1 test=sticky_stop2 test=sticky_stop3 test=sticky_slow0 \
                   test=sticky_slow1 test=sticky_slow2 test=sticky_slow3 test=sticky_fast test=sticky_pause \
                   test=sticky_lanes
STICKY_CTRL_BASE_RUNS = test=registers test=window test=first_access test=lane_reset test=core_reset \
                        test=hclk_reset test=core_reset_sweep test=core_reset_copy_sweep test=min_resets,seed=1 \
                        test=min_resets,seed=2 test=handshake_sweep test=second_load
STICKY_CTRL_RUNS = test=sticky_w1c test=sticky_clear_event test=sticky_resets
# Release 1.0 runs whose expected STICKY values changed with the lane fields
STICKY_CTRL_CHANGED_RUNS = test=registers test=lane_reset

STICKY_MAIN_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                    --build-jobs 4 --top-module kearsarge_rx_tb
STICKY_CTRL_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                    --top-module kearsarge_rx_ctrl_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# $(1) bench, $(2) log folder, $(3) runs. Four at a time, each from the project's root.
define sticky_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@printf '%s\n' $(3) | xargs -P 4 -I RUN sh -c \
	  'args=$$(echo RUN | sed "s/^/+/; s/,/ +/g"); log=$(2)/RUN.log; start=$$(date +%s%N); \
	   $(1) +verilator+rand+reset+2 +verilator+seed+1 $$args +period_ns=$(STICKY_PERIOD_NS) > $$log 2>&1; \
	   milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	   verdict=$$(grep -v "^- \|^FIGURE " $$log | grep -v "^ *$$" | tail -1); \
	   printf "%-26s %6d ms  %s\n" RUN $$milliseconds "$$verdict"'
endef

# Each run of $(3) in the folder $(2) must $(1): pass or fail. A run passes when its last line is BENCH PASS.
define sticky_expect
	@wrong=0; for run in $(3); do \
	  if [ "$$(grep -v '^- \|^FIGURE ' $(2)/$$run.log | grep -v '^ *$$' | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(2)/$$run.log; then outcome=pass; else outcome=fail; fi; \
	  if [ $$outcome != $(1) ]; then echo "$$run did not $(1) ($(2)/$$run.log)"; wrong=1; fi; \
	done; \
	if [ $$wrong = 0 ]; then echo "every run listed did $(1)"; fi; \
	test $$wrong = 0
endef

.PHONY: sticky-bench sticky-ctrl-bench sticky-fourstate sticky-bench-released sticky-ctrl-bench-released

# Patched copy
$(STICKY_BENCH_WORK)/main/obj/kearsarge_rx_tb: $(STICKY_SRC)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_MAIN_FLAGS) -Mdir $(@D) -o kearsarge_rx_tb $(STICKY_BENCH_RTL) $(STICKY_MODELS) \
	  $(STICKY_SRC)/tb/kearsarge_rx_tb.sv > $(STICKY_BENCH_WORK)/main.build.log 2>&1 \
	  || (tail -20 $(STICKY_BENCH_WORK)/main.build.log; exit 1)

$(STICKY_BENCH_WORK)/ctrl/obj/kearsarge_rx_ctrl_tb: $(STICKY_SRC)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_CTRL_FLAGS) -Mdir $(@D) -o kearsarge_rx_ctrl_tb $(STICKY_SRC)/tb/kearsarge_rx_ctrl_tb.sv \
	  $(STICKY_BENCH_RTL) $(STICKY_MODELS) > $(STICKY_BENCH_WORK)/ctrl.build.log 2>&1 \
	  || (tail -20 $(STICKY_BENCH_WORK)/ctrl.build.log; exit 1)

sticky-bench: $(STICKY_BENCH_WORK)/main/obj/kearsarge_rx_tb
	$(call sticky_run,$<,$(STICKY_BENCH_WORK)/main/runs,$(STICKY_MAIN_BASE_RUNS) $(STICKY_MAIN_RUNS))
	$(call sticky_expect,pass,$(STICKY_BENCH_WORK)/main/runs,$(STICKY_MAIN_BASE_RUNS) $(STICKY_MAIN_RUNS))

sticky-ctrl-bench: $(STICKY_BENCH_WORK)/ctrl/obj/kearsarge_rx_ctrl_tb
	$(call sticky_run,$<,$(STICKY_BENCH_WORK)/ctrl/runs,$(STICKY_CTRL_BASE_RUNS) $(STICKY_CTRL_RUNS))
	$(call sticky_expect,pass,$(STICKY_BENCH_WORK)/ctrl/runs,$(STICKY_CTRL_BASE_RUNS) $(STICKY_CTRL_RUNS))

# No control output unknown after reset, with four-state values
sticky-fourstate: $(STICKY_SRC)/.applied
	mkdir -p $(STICKY_BENCH_WORK)/fourstate
	iverilog -g2012 -o $(STICKY_BENCH_WORK)/fourstate/fourstate.vvp -s fourstate_tb $(STICKY_SRC)/tb/fourstate_tb.v \
	  $(STICKY_BENCH_RTL) $(STICKY_MODELS)
	vvp -n $(STICKY_BENCH_WORK)/fourstate/fourstate.vvp > $(STICKY_BENCH_WORK)/fourstate/fourstate.log 2>&1 || true
	@cat $(STICKY_BENCH_WORK)/fourstate/fourstate.log
	@grep -q '^FOURSTATE PASS' $(STICKY_BENCH_WORK)/fourstate/fourstate.log

# Patched benches on the released RTL, where the lane fields read 0
$(STICKY_BENCH_WORK)/released_main/obj/kearsarge_rx_tb: $(STICKY_SRC)/.applied $(STICKY_RELEASED_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_MAIN_FLAGS) -Mdir $(@D) -o kearsarge_rx_tb $(STICKY_RELEASED_RTL) tb/models/*.v \
	  $(STICKY_SRC)/tb/kearsarge_rx_tb.sv > $(STICKY_BENCH_WORK)/released_main.build.log 2>&1 \
	  || (tail -20 $(STICKY_BENCH_WORK)/released_main.build.log; exit 1)

$(STICKY_BENCH_WORK)/released_ctrl/obj/kearsarge_rx_ctrl_tb: $(STICKY_SRC)/.applied $(STICKY_RELEASED_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_CTRL_FLAGS) -Mdir $(@D) -o kearsarge_rx_ctrl_tb $(STICKY_SRC)/tb/kearsarge_rx_ctrl_tb.sv \
	  $(STICKY_RELEASED_RTL) tb/models/*.v > $(STICKY_BENCH_WORK)/released_ctrl.build.log 2>&1 \
	  || (tail -20 $(STICKY_BENCH_WORK)/released_ctrl.build.log; exit 1)

sticky-bench-released: $(STICKY_BENCH_WORK)/released_main/obj/kearsarge_rx_tb
	$(call sticky_run,$<,$(STICKY_BENCH_WORK)/released_main/runs,$(STICKY_MAIN_RUNS))
	$(call sticky_expect,fail,$(STICKY_BENCH_WORK)/released_main/runs,$(STICKY_MAIN_RUNS))

sticky-ctrl-bench-released: $(STICKY_BENCH_WORK)/released_ctrl/obj/kearsarge_rx_ctrl_tb
	$(call sticky_run,$<,$(STICKY_BENCH_WORK)/released_ctrl/runs,$(STICKY_CTRL_RUNS) $(STICKY_CTRL_CHANGED_RUNS))
	$(call sticky_expect,fail,$(STICKY_BENCH_WORK)/released_ctrl/runs,$(STICKY_CTRL_RUNS) $(STICKY_CTRL_CHANGED_RUNS))
