# Unit bench of the SRAM wrappers tb_bank and coef_ram on the patched copy (Icarus), its mutants, and its run on
# release 2.2's ungated wrappers

LP_UNIT_WORK = $(LP_WORK)/unit
LP_UNIT_BENCH = $(LP_DIR)/sram_gate_unit_tb.sv
LP_UNIT_FILES = tb_bank.v coef_ram.v clock_gate.v
LP_UNIT_MUTANTS = $(sort $(wildcard tests/cases/lp_unit/*.sed))
LP_UNIT_MODELS = $(addprefix $(LP_SRC)/tb/models/,ICGx1_ASAP7_75t_L.v fakeram7_256x32.v fakeram_256x64.v)
LP_UNIT_SECONDS = 60

# Shell function: lp_unit_sim FOLDER builds the bench on the wrappers and the gate in FOLDER and runs it. It returns
# 0 on BENCH PASS, 1 on BENCH FAIL and 2 when the bench did not build or reach a verdict.
LP_UNIT_SIM = lp_unit_sim() { \
  iverilog -g2012 -o $$1/bench.vvp -s sram_gate_unit_tb $(LP_UNIT_BENCH) $(addprefix $$1/,$(LP_UNIT_FILES)) \
    $(LP_UNIT_MODELS) > $$1/build.log 2>&1 || { echo "bench did not build ($$1/build.log)"; return 2; }; \
  timeout $(LP_UNIT_SECONDS) vvp -n $$1/bench.vvp > $$1/run.log 2>&1; \
  verdict=$$(grep -v '^ *$$' $$1/run.log | tail -1); \
  case "$$verdict" in \
    "BENCH PASS") grep -q 'BENCH FAIL' $$1/run.log && return 1; return 0;; \
    "BENCH FAIL"*) return 1;; \
    *) echo "no verdict ($$1/run.log)"; return 2;; \
  esac; }

.PHONY: lp-unit-bench lp-unit-bench-bad lp-unit-bench-released

lp-unit-bench: $(LP_SRC)/.applied
	@rm -rf $(LP_UNIT_WORK)/patched
	@mkdir -p $(LP_UNIT_WORK)/patched
	@cp $(addprefix $(LP_SRC)/rtl/,$(LP_UNIT_FILES)) $(LP_UNIT_WORK)/patched/
	@$(LP_UNIT_SIM); lp_unit_sim $(LP_UNIT_WORK)/patched; result=$$?; \
	grep ' FAIL ' $(LP_UNIT_WORK)/patched/run.log | head -20; \
	grep -E '  [a-z_]+ (cycles|pulses): ' $(LP_UNIT_WORK)/patched/run.log; \
	printf 'tb_bank and coef_ram  %s\n' "$$(grep -v '^ *$$' $(LP_UNIT_WORK)/patched/run.log | tail -1)"; \
	test $$result = 0

# A mutant is named after the file that it changes (tb_bank.ungated_clock.sed changes tb_bank.v). Every mutant must
# change its file and end the bench with BENCH FAIL. A mutant that does not build or reach a verdict is not counted
# as caught.
lp-unit-bench-bad: $(LP_SRC)/.applied
	@rm -rf $(LP_UNIT_WORK)/mutants
	@$(LP_UNIT_SIM); wrong=0; \
	[ -n "$(LP_UNIT_MUTANTS)" ] || { echo "no mutants in tests/cases/lp_unit"; exit 1; }; \
	for mutant in $(LP_UNIT_MUTANTS); do \
	  name=$$(basename $$mutant .sed); \
	  file=$${name%%.*}.v; \
	  case " $(LP_UNIT_FILES) " in *" $$file "*) ;; \
	    *) echo "$$name: $$file is not a file of the bench"; wrong=1; continue;; esac; \
	  folder=$(LP_UNIT_WORK)/mutants/$$name; \
	  mkdir -p $$folder; \
	  cp $(addprefix $(LP_SRC)/rtl/,$(LP_UNIT_FILES)) $$folder/; \
	  sed -f $$mutant $(LP_SRC)/rtl/$$file > $$folder/$$file; \
	  if cmp -s $(LP_SRC)/rtl/$$file $$folder/$$file; then \
	    echo "$$name: the mutant does not change $$file"; wrong=1; continue; fi; \
	  lp_unit_sim $$folder; result=$$?; \
	  case $$result in \
	    0) echo "$$name: passed, not caught"; wrong=1;; \
	    1) echo "$$name: failed, first check: $$(grep -m 1 ' FAIL ' $$folder/run.log | sed 's/^ *//')";; \
	    *) echo "$$name: not caught"; wrong=1;; \
	  esac; \
	done; \
	if [ $$wrong = 0 ]; then echo "every mutant failed"; fi; \
	test $$wrong = 0

# Release 2.2's wrappers clock the macro with the ungated clk, and the bench must fail on them on the pulse count.
# They have no test_enable port, so the run adds one, unused, after clk.
LP_UNIT_PORT_SHIM = 's/^\(  input         clk,\)$$/\1\n  input         test_enable,/'

lp-unit-bench-released: $(LP_SRC)/.applied
	@rm -rf $(LP_UNIT_WORK)/released
	@mkdir -p $(LP_UNIT_WORK)/released
	@cp $(LP_SRC)/rtl/clock_gate.v $(LP_UNIT_WORK)/released/
	@for file in tb_bank.v coef_ram.v; do \
	  sed $(LP_UNIT_PORT_SHIM) $(MARKER_SRC)/rtl/$$file > $(LP_UNIT_WORK)/released/$$file; \
	  grep -q '^  input         test_enable,$$' $(LP_UNIT_WORK)/released/$$file || \
	    { echo "no test_enable port added to release 2.2's $$file"; exit 1; }; \
	done
	@$(LP_UNIT_SIM); lp_unit_sim $(LP_UNIT_WORK)/released; result=$$?; \
	grep -m 3 ' FAIL ' $(LP_UNIT_WORK)/released/run.log; \
	grep -E '  [a-z_]+ pulses: ' $(LP_UNIT_WORK)/released/run.log; \
	grep -E ' FAIL [a-z_]+: [0-9]+ macro clock pulses observed' $(LP_UNIT_WORK)/released/run.log; \
	printf 'tb_bank and coef_ram of release 2.2  %s\n' "$$(grep -v '^ *$$' $(LP_UNIT_WORK)/released/run.log | tail -1)"; \
	counts=$$(grep -c -E ' FAIL (tb_bank|coef_ram): [0-9]+ macro clock pulses observed' $(LP_UNIT_WORK)/released/run.log); \
	if [ $$result = 1 ] && [ $$counts = 2 ]; then echo "the unit bench failed on release 2.2 on both pulse counts, as it must"; \
	else echo "the unit bench did not fail on release 2.2 on both pulse counts"; exit 1; fi
