# Main bench of release 2.2, built from the patched copy in build/eco/marker_guard/src. The same bench on release
# 2.1's RTL must fail +test=core_reset in its marker guard phase and pass every other run.

MARKER_BENCH_WORK = $(MARKER_WORK)/bench
MARKER_BENCH_TB = $(MARKER_SRC)/tb/kearsarge_rx_tb.sv
MARKER_RELEASED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("flow/compact/design.json"))["files"]))')
MARKER_BENCH_RTL = $(subst $(STICKY_SRC)/,$(MARKER_SRC)/,$(MARKER_RELEASED_RTL))
MARKER_MODELS = $(MARKER_SRC)/tb/models/*.v

# Sign-off's runs, with a comma for each space between plusargs
MARKER_RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") for run in \
                json.load(open("flow/compact/design.json"))["bench"]["plusargs"]))')
MARKER_PROVING_RUN = test=core_reset
MARKER_OTHER_RUNS = $(filter-out $(MARKER_PROVING_RUN),$(MARKER_RUNS))

.PHONY: marker-bench marker-bench-released

$(MARKER_BENCH_WORK)/main/obj/kearsarge_rx_tb: $(MARKER_SRC)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_MAIN_FLAGS) -Mdir $(@D) -o kearsarge_rx_tb $(MARKER_BENCH_RTL) $(MARKER_MODELS) \
	  $(MARKER_BENCH_TB) > $(MARKER_BENCH_WORK)/main.build.log 2>&1 \
	  || (tail -20 $(MARKER_BENCH_WORK)/main.build.log; exit 1)

marker-bench: $(MARKER_BENCH_WORK)/main/obj/kearsarge_rx_tb
	$(call sticky_run,$<,$(MARKER_BENCH_WORK)/main/runs,$(MARKER_RUNS))
	@grep -h '^marker guard' $(MARKER_BENCH_WORK)/main/runs/$(MARKER_PROVING_RUN).log
	$(call sticky_expect,pass,$(MARKER_BENCH_WORK)/main/runs,$(MARKER_RUNS))

# The release 2.2 bench on release 2.1's RTL
$(MARKER_BENCH_WORK)/released/obj/kearsarge_rx_tb: $(MARKER_SRC)/.applied $(STICKY_SRC)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(STICKY_MAIN_FLAGS) -Mdir $(@D) -o kearsarge_rx_tb $(MARKER_RELEASED_RTL) $(MARKER_MODELS) \
	  $(MARKER_BENCH_TB) > $(MARKER_BENCH_WORK)/released.build.log 2>&1 \
	  || (tail -20 $(MARKER_BENCH_WORK)/released.build.log; exit 1)

marker-bench-released: $(MARKER_BENCH_WORK)/released/obj/kearsarge_rx_tb
	$(call sticky_run,$<,$(MARKER_BENCH_WORK)/released/runs,$(MARKER_RUNS))
	$(call sticky_expect,pass,$(MARKER_BENCH_WORK)/released/runs,$(MARKER_OTHER_RUNS))
	$(call sticky_expect,fail,$(MARKER_BENCH_WORK)/released/runs,$(MARKER_PROVING_RUN))
	@grep -h 'FAIL marker guard' $(MARKER_BENCH_WORK)/released/runs/$(MARKER_PROVING_RUN).log \
	  || { echo "$(MARKER_PROVING_RUN) failed, but not in the marker guard phase"; exit 1; }
	@echo "release 2.1 fails the marker guard phase, as it must"
