# ---------------------------------------------------------------------------
# tb.mk : testbench runs, X check and expected records
# ---------------------------------------------------------------------------

TB_BUILD    := $(BUILD)/tb
TB_RTL       = rtl/acq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv)) sim/fakeram_256x64.sv
TB_CELLS    := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
TB_PERIOD   := 0.8889
TB_PROGRAM  := $(TB_BUILD)/obj/acq_tb
TILE_TB_RTL  = rtl/acq_pkg.sv rtl/lib/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_PROGRAM := $(TB_BUILD)/tile_obj/tile_tb

# Same options as the sign-off bench build
TB_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
               --x-initial unique --x-assign unique --output-split-cfuncs 1000 -CFLAGS -O1

XCHECK_BUILD := $(BUILD)/tb/xcheck
XCHECK_RUNS  := together order_x order_000 order_001 order_010 order_011 order_100 order_101 order_110 order_111
XCHECK_JOBS  ?= 4

.PHONY: test cases bench xcheck

# ---------------------------------------------------------------- cases
cases:
	cd model && $(PYTHON) test_acq_model.py
	$(PYTHON) model/gen_cases.py

# ---------------------------------------------------------------- bench
$(TB_PROGRAM): $(TB_RTL) tb/acq_tb.sv
	@mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/obj --top-module acq_tb -o acq_tb -j $(THREADS) \
	    $(TB_RTL) $(TB_CELLS) tb/acq_tb.sv > $(TB_BUILD)/build.log 2>&1 \
	    || { grep -m 10 "%Error" $(TB_BUILD)/build.log; exit 1; }

$(TILE_PROGRAM): $(TILE_TB_RTL) tb/tile_tb.sv
	@mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/tile_obj --top-module tile_tb -o tile_tb -j $(THREADS) \
	    $(TILE_TB_RTL) $(TB_CELLS) tb/tile_tb.sv > $(TB_BUILD)/tile_build.log 2>&1 \
	    || { grep -m 10 "%Error" $(TB_BUILD)/tile_build.log; exit 1; }

bench: $(TB_PROGRAM) $(TILE_PROGRAM)
	@mk/tb_runs.sh $(TB_PROGRAM) $(TB_BUILD) $(TB_PERIOD) tests/cases/runs.txt
	@mk/tb_runs.sh $(TILE_PROGRAM) $(TB_BUILD) $(TB_PERIOD) tests/cases/tile_runs.txt

# ---------------------------------------------------------------- X check
# The power-up order runs start from all X (order_x) and from each state of
# divide_q, divider_pipe1_q and divider_pipe2_q, whose bits name the run.
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp \
	    $(TB_RTL) $(TB_CELLS) tests/xcheck/xcheck_tb.sv > $(XCHECK_BUILD)/build.log 2>&1 \
	    || { grep -v "sorry" $(XCHECK_BUILD)/build.log | head -20; exit 1; }
	@printf '%s\n' $(XCHECK_RUNS) | xargs -P $(XCHECK_JOBS) -I {} \
	    sh -c 'vvp -n $(XCHECK_BUILD)/xcheck.vvp +run={} > $(XCHECK_BUILD)/run.{}.log 2>&1'
	@failed=0; \
	for run in $(XCHECK_RUNS); do \
	    log=$(XCHECK_BUILD)/run.$$run.log; \
	    if tail -1 $$log | grep -qx "XCHECK PASS"; then \
	        echo "PASS  $$(tail -2 $$log | head -1)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL  $$(tail -2 $$log | head -1)"; \
	        grep -m 4 -e "^FAULT" -e "^UNKNOWN" $$log | sed 's/^/      /'; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "XCHECK PASS"; else echo "XCHECK FAIL: $$failed runs"; exit 1; fi

# ---------------------------------------------------------------- all
test: $(TB_PROGRAM) $(TILE_PROGRAM) test-units test-survivors test-probes
	@mk/tb_runs.sh $(TB_PROGRAM) $(TB_BUILD) $(TB_PERIOD) tests/cases/runs.txt xcheck
	@mk/tb_runs.sh $(TILE_PROGRAM) $(TB_BUILD) $(TB_PERIOD) tests/cases/tile_runs.txt
