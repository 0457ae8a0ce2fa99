# Own power analysis: gate-level workload activity, breakdown at SS and register report

POWER_BUILD = build/power
POWER_SPEF ?=
POWER_BENCH ?= $(MARKER_SRC)/tb/kearsarge_rx_tb.sv
POWER_COMPARE_TSV ?=
POWER_EXPECT_MW ?=

# Sign-off's figure and instances for release 2.2's final database, which the baseline must meet within 0.5 mW
POWER_SIGNOFF_MW = 81.024
POWER_SIGNOFF_TSV = build/signoff/kearsarge_rx-marker_guard/power/instances.tsv

POWER_BREAKDOWN = FLOW_HOME=$(FLOW_HOME) DB=$(POWER_DB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_WORK)/sim/activity.saif \
                  WORK=$(POWER_WORK) COMPARE_TSV=$(POWER_COMPARE_TSV) EXPECT_MW=$(POWER_EXPECT_MW) \
                  openroad -no_init -exit scripts/power_breakdown.tcl

.PHONY: power-baseline power-breakdown power-lp-grt power-lp-ref-grt power-lp-ungated-grt power-lp-final power-breakdown-bad

# The databases are inputs only. None is a prerequisite, so that no target here starts a flow run.
define POWER_RECIPE
@test -n "$(POWER_DB)" || { echo "POWER_DB is not set"; exit 1; }
@test -f "$(POWER_DB)" || { echo "no database $(POWER_DB)"; exit 1; }
@test -f "$(POWER_BENCH)" || { echo "no testbench $(POWER_BENCH) (make marker-src or lp-src)"; exit 1; }
@case "$(POWER_WORK)" in $(POWER_BUILD)/?*) ;; *) echo "POWER_WORK must be a folder under $(POWER_BUILD)/"; exit 1 ;; esac
@mkdir -p $(POWER_WORK)
@if [ -s $(POWER_WORK)/sim/activity.saif ] && [ $(POWER_WORK)/sim/activity.saif -nt $(POWER_DB) ] && \
	    [ $(POWER_WORK)/sim/activity.saif -nt $(POWER_BENCH) ] && [ $(POWER_WORK)/sim/activity.saif -nt scripts/power_sim.sh ]; then \
	  echo "activity of $(POWER_DB) is up to date in $(POWER_WORK)/sim"; \
	else \
	  FLOW_HOME=$(FLOW_HOME) DB=$(POWER_DB) BENCH=$(POWER_BENCH) WORK=$(POWER_WORK)/sim scripts/power_sim.sh \
	    > $(POWER_WORK)/sim.log 2>&1 || { cat $(POWER_WORK)/sim.log; exit 1; }; \
	  grep '^POWER_SIM\|^BENCH\|^FIGURE' $(POWER_WORK)/sim.log; \
	fi
@start=$$(date +%s); \
	$(POWER_BREAKDOWN) > $(POWER_WORK)/breakdown.log 2>&1; status=$$?; \
	grep '^POWER' $(POWER_WORK)/breakdown.log; \
	echo "breakdown took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -qx 'POWER PASS' $(POWER_WORK)/breakdown.log
@FLOW_HOME=$(FLOW_HOME) DB=$(POWER_DB) WORK=$(POWER_WORK) COMPARE_TSV=$(POWER_COMPARE_TSV) \
	  openroad -no_init -exit scripts/register_report.tcl > $(POWER_WORK)/registers.log 2>&1 \
	  || { tail $(POWER_WORK)/registers.log; exit 1; }
@grep -x 'REGISTERS PASS' $(POWER_WORK)/registers.log > /dev/null
@grep '^REGISTERS class' $(POWER_WORK)/registers.txt
@echo "register report in $(POWER_WORK)/registers.txt"
endef

power-breakdown:
	$(POWER_RECIPE)

# Release 2.2's final database with its extracted parasitics, against sign-off's figure
power-baseline: POWER_DB = $(MARKER_RESULTS)/6_final.odb
power-baseline: POWER_SPEF = $(MARKER_RESULTS)/6_final.spef
power-baseline: POWER_WORK = $(POWER_BUILD)/baseline
power-baseline: POWER_COMPARE_TSV = $(POWER_SIGNOFF_TSV)
power-baseline: POWER_EXPECT_MW = $(POWER_SIGNOFF_MW)
power-baseline:
	@test -f $(POWER_SIGNOFF_TSV) || { echo "no sign-off power instances at $(POWER_SIGNOFF_TSV)"; exit 1; }
	$(POWER_RECIPE)

# Release 2.3 at global route, with its own patched bench copy, and the reference without the cell-level changes
power-lp-grt: POWER_DB = $(LP)/5_1_grt.odb
power-lp-grt: POWER_WORK = $(POWER_BUILD)/compact_lp_grt
power-lp-grt: POWER_BENCH = $(LP_SRC)/tb/kearsarge_rx_tb.sv
power-lp-grt:
	$(POWER_RECIPE)

power-lp-ref-grt: POWER_DB = $(LP_REF)/5_1_grt.odb
power-lp-ref-grt: POWER_WORK = $(POWER_BUILD)/compact_lp_ref_grt
power-lp-ref-grt: POWER_BENCH = $(LP_SRC)/tb/kearsarge_rx_tb.sv
power-lp-ref-grt:
	$(POWER_RECIPE)

# Release 2.3's signed-off layout with its extracted parasitics
power-lp-final: POWER_DB = $(LP_VT)/6_final.odb
power-lp-final: POWER_SPEF = $(LP_VT)/6_final.spef
power-lp-final: POWER_WORK = $(POWER_BUILD)/compact_lp_final
power-lp-final: POWER_BENCH = $(LP_SRC)/tb/kearsarge_rx_tb.sv
power-lp-final:
	$(POWER_RECIPE)

power-lp-ungated-grt: POWER_DB = $(LP_UNGATED)/5_1_grt.odb
power-lp-ungated-grt: POWER_WORK = $(POWER_BUILD)/compact_lp_ungated_grt
power-lp-ungated-grt:
	$(POWER_RECIPE)

# The breakdown must fail on a run whose activity covers one cell of release 2.2's final database
power-breakdown-bad:
	@mkdir -p $(POWER_BUILD)/bad
	@if FLOW_HOME=$(FLOW_HOME) DB=$(MARKER_RESULTS)/6_final.odb ACTIVITY=tests/cases/power_activity_partial.saif \
	    WORK=$(POWER_BUILD)/bad openroad -no_init -exit scripts/power_breakdown.tcl > $(POWER_BUILD)/bad/breakdown.log 2>&1; then \
	  echo "power_breakdown passed a run with the activity of one cell"; exit 1; fi
	@grep '^POWER' $(POWER_BUILD)/bad/breakdown.log
	@grep -q '^POWER FAIL: only 0.00% of pins have activity' $(POWER_BUILD)/bad/breakdown.log \
	  || { echo "power_breakdown failed, but not on the missing activity"; exit 1; }
	@echo "power_breakdown failed on the partial activity, as it must"
