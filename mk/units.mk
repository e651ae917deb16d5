# ---------------------------------------------------------------------------
# units.mk : unit testbenches and the mutant harness
# ---------------------------------------------------------------------------

UNITS_BUILD    := $(BUILD)/units
UNITS          := clock_gate sample_fifo broadcast reduce_stage result_queue axi_regs window_reader
UNITS_THREADS  ?= 4
UNITS_PROGRAMS := $(foreach unit,$(UNITS),$(UNITS_BUILD)/$(unit)/testbench)
SURVIVORS_RUN   = $(PYTHON) scripts/survivors/survivors.py --flags "$(TB_FLAGS)" --cells "$(TB_CELLS)" \
                  --threads $(UNITS_THREADS)

.PHONY: test-units test-survivors test-survivors-negative test-probes test-misses

# ---------------------------------------------------------------- benches
$(UNITS_BUILD)/%/testbench: tests/units/%_tb.sv $(TB_RTL)
	@mkdir -p $(UNITS_BUILD)/$*
	verilator $(TB_FLAGS) --Mdir $(UNITS_BUILD)/$* --top-module $*_tb -o testbench -j $(UNITS_THREADS) \
	    $(TB_RTL) $(TB_CELLS) tests/units/$*_tb.sv > $(UNITS_BUILD)/$*.build.log 2>&1 \
	    || { grep -m 10 "%Error" $(UNITS_BUILD)/$*.build.log; exit 1; }

test-units: $(UNITS_PROGRAMS)
	@failed=0; \
	for unit in $(UNITS); do \
	    mk/tb_runs.sh $(UNITS_BUILD)/$$unit/testbench $(UNITS_BUILD) $(TB_PERIOD) \
	        <(grep "^+test=$${unit}_" tests/units/runs.txt) || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- mutants
test-survivors:
	$(SURVIVORS_RUN) --list tests/units/survivors.txt --build $(BUILD)/survivors

test-probes:
	$(SURVIVORS_RUN) --list tests/units/probes.txt --build $(BUILD)/probes

# The inert edit must survive, and the harness must say so and fail
test-survivors-negative:
	@mkdir -p $(BUILD)/survivors_noop
	@$(SURVIVORS_RUN) --list tests/units/survivors_noop.txt --build $(BUILD)/survivors_noop \
	    > $(BUILD)/survivors_noop/harness.log 2>&1; \
	code=$$?; \
	cat $(BUILD)/survivors_noop/harness.log; \
	if [[ $$code -eq 1 ]] && grep -q "^SURVIVED" $(BUILD)/survivors_noop/harness.log; then \
	    echo "NEGATIVE PASS: the harness reports the inert edit as surviving and exits 1"; \
	else \
	    echo "NEGATIVE FAIL: the harness exited $$code on the inert edit"; \
	    exit 1; \
	fi

# ---------------------------------------------------------------- misses
# Engine runs that the RTL fails against the interface specification. They
# stay out of make test and stand as listed misses until the RTL is fixed.
MISSES_LIST := tests/cases/misses.txt

test-misses: $(TB_PROGRAM)
	@test -f $(MISSES_LIST) || { echo "FAIL  $(MISSES_LIST) is missing"; exit 1; }
	@if grep -q -v -e '^\s*$$' -e '^#' $(MISSES_LIST); then \
	    mk/tb_runs.sh $(TB_PROGRAM) $(TB_BUILD) $(TB_PERIOD) $(MISSES_LIST); \
	else \
	    echo "no listed misses: $(MISSES_LIST) holds no run"; \
	fi
