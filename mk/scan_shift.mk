# ---------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of each level's final netlist
# ---------------------------------------------------------------------------

SCAN_BUILD   := $(BUILD)/scan_shift
SCAN_SCRIPT  := $(PYTHON) scripts/scan_shift/scan_shift.py
SCAN_KIT     := $(FLOW_HOME)/platforms/asap7

# ===========================================================================
# Inputs
# ===========================================================================

# The sign-off copy of a netlist is used where it exists.
SCAN_TILE_NETLIST ?= $(firstword $(wildcard $(BUILD)/tile/signoff/layout/final.v) \
                                 $(BUILD)/tile/orfs/results/asap7/tile/base/6_final.v)
SCAN_TILE_CHAINS  ?= $(BUILD)/tile/orfs/results/asap7/tile/base/scan_chains.txt

SCAN_TOP_NETLIST      ?= $(firstword $(wildcard $(BUILD)/top/signoff/layout/final.v) \
                                     $(BUILD)/top/orfs/results/asap7/top/base/6_final.v)
# The top is built on the hot-spot ECO's tile, whose netlist keeps the
# frozen tile's cells and chains.
SCAN_TOP_TILE_NETLIST ?= $(BUILD)/tile/eco_signoff/layout/final.v
SCAN_TOP_TILE_CHAINS  ?= $(SCAN_TILE_CHAINS)
SCAN_TOP_STITCH_LOG   ?= $(BUILD)/top/orfs/logs/asap7/top/base/3_3_place_gp.log
SCAN_TOP_PLACED       ?= $(BUILD)/top/orfs/results/asap7/top/base/3_place.odb

# ===========================================================================
# Shift mode
# ===========================================================================

# Both levels shift as their shift constraints set them: scan_en high at the
# tile, scan_en and test_mode high at the top. Shift needs no reset, because
# the scan flops have no reset pin and every clock gate opens through its
# test enable, so every reset port is held inactive.
SCAN_TILE_MODE := --set scan_en=1 --set rst_n=1
SCAN_TOP_MODE  := --set scan_en=1 --set test_mode=1 \
                  --set core_rst_n=1 --set adc_rst_n=1 --set axi_rst_n=1

# ===========================================================================
# Simulators
# ===========================================================================

# Verilator is two-state, so a flop, latch or undriven net that Icarus would
# leave unknown gets a definite value. Its model is therefore run from three
# initial states (all zeros, all ones, random), and a bit on which the runs
# differ is merged as unknown before the check. The random run reaches
# unknowns that cancel in the first two, such as the XOR of two of them. A
# net with two drivers stops the build, because Icarus would see an unknown
# where the drivers disagree. The build takes most of the time, so the DFG
# optimizer is left out and the C++ is compiled at -O0. At the top this also
# shortened each run.
SCAN_VERILATOR_FLAGS := --binary --timing --top-module scan_shift_tb -o sim \
                        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-COMBDLY \
                        -Werror-MULTIDRIVEN --x-initial unique --x-assign unique -fno-dfg -CFLAGS -O0
SCAN_STATES          := 0 1 2
SCAN_STATE_SEED      ?= 1

# $(1) folder
scan_icarus = (cd $(1) && iverilog -g2005 -s scan_shift_tb -o sim.vvp -c sources.f) || exit 1; \
	(cd $(1) && timeout $(SCAN_TIMEOUT) vvp -n sim.vvp > sim.log 2>&1); \
	status=$$?;

scan_verilator = (cd $(1) && verilator $(SCAN_VERILATOR_FLAGS) -j $(THREADS) --Mdir obj -f sources.f > build.log 2>&1) \
	  || { grep -m 10 "%Error" $(1)/build.log; exit 1; }; \
	status=0; \
	for state in $(SCAN_STATES); do \
	  mkdir -p $(1)/state_$$state && rm -f $(1)/state_$$state/shift.out && ln -sf ../stimulus.mem $(1)/state_$$state/; \
	  (cd $(1)/state_$$state && timeout $(SCAN_TIMEOUT) ../obj/sim +verilator+rand+reset+$$state \
	    +verilator+seed+$(SCAN_STATE_SEED) > sim.log 2>&1) || { code=$$?; [ $$status -ne 0 ] || status=$$code; }; \
	done; \
	$(SCAN_SCRIPT) merge --out $(1)/shift.out $(foreach state,$(SCAN_STATES),$(1)/state_$(state)/shift.out) || exit 1;

# ===========================================================================
# Run
# ===========================================================================

# The pattern is as long as the longest chain unless SCAN_PATTERN names a
# shorter one, which shortens an Icarus run at the top.
SCAN_PATTERN ?=

# $(1) folder, $(2) level, $(3) prepare options, $(4) verdict command
define scan_shift_run
	$(if $(filter icarus verilator,$(SCAN_SIMULATOR)),,$(error SCAN_SIMULATOR is icarus or verilator, not "$(SCAN_SIMULATOR)"))
	@mkdir -p $(1)
	@start=$$(date +%s); \
	$(SCAN_SCRIPT) prepare --kit $(SCAN_KIT) --out $(1) $(if $(SCAN_PATTERN),--pattern $(SCAN_PATTERN)) $(3) || exit 1; \
	rm -f $(1)/shift.out; \
	$(call scan_$(SCAN_SIMULATOR),$(1)) \
	$(SCAN_SCRIPT) check --level $(2) --expect $(1)/expect.json --result $(1)/shift.out --status $$status > $(1)/result.txt; \
	status=$$?; \
	cat $(1)/result.txt; \
	echo "$(2): $(SCAN_SIMULATOR), run time $$(( $$(date +%s) - start )) s"; \
	$(if $(4),$(4),exit $$status)
endef

.PHONY: scan-shift-tile scan-shift-top scan-shift-top-placed scan-shift-tile-negative

# The tile keeps the four-state run, which costs no more there than a
# Verilator build. The top uses Verilator, because an Icarus run there takes
# 85 to 146 minutes. The negative runs use Verilator too, because they must
# show that the top's check fails on a broken chain.
scan-shift-tile:                                SCAN_SIMULATOR ?= icarus
scan-shift-top scan-shift-top-placed:           SCAN_SIMULATOR ?= verilator
scan-shift-tile-negative:                       SCAN_SIMULATOR ?= verilator

# Wall-clock limits of each simulation, well above the measured Icarus runs
# (2 minutes at the tile, 85 to 146 minutes at the top)
scan-shift-tile scan-shift-tile-negative: SCAN_TIMEOUT ?= 1800
scan-shift-top scan-shift-top-placed:     SCAN_TIMEOUT ?= 14400

scan-shift-tile:
	$(call scan_shift_run,$(SCAN_BUILD)/tile,tile,--netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) $(SCAN_TILE_MODE))

# The top stitch reports its chains only in its log, so the expected top
# chains are composed from that log and the tile's chain file.
scan-shift-top:
	@mkdir -p $(SCAN_BUILD)/top
	$(SCAN_SCRIPT) top-chains --tile-chains $(SCAN_TOP_TILE_CHAINS) --stitch-log $(SCAN_TOP_STITCH_LOG) \
	  --out $(SCAN_BUILD)/top/scan_chains.txt
	$(call scan_shift_run,$(SCAN_BUILD)/top,top,--netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_BUILD)/top/scan_chains.txt \
	  --block $(SCAN_TOP_TILE_NETLIST) --block-chains $(SCAN_TOP_TILE_CHAINS) $(SCAN_TOP_MODE))

# Placed top, until its final netlist exists. SCAN_TOP_PLACED can name a
# later stage's database, such as 4_cts.odb.
SCAN_PLACED_NETLIST = $(SCAN_BUILD)/top_place/$(notdir $(basename $(SCAN_TOP_PLACED))).v
scan-shift-top-placed:
	@mkdir -p $(SCAN_BUILD)/top_place
	echo "read_db $(abspath $(SCAN_TOP_PLACED)); write_verilog $(abspath $(SCAN_PLACED_NETLIST))" \
	  > $(SCAN_BUILD)/top_place/write.tcl
	openroad -no_init -threads 4 -exit $(SCAN_BUILD)/top_place/write.tcl > $(SCAN_BUILD)/top_place/write.log
	$(MAKE) --no-print-directory scan-shift-top SCAN_BUILD=$(SCAN_BUILD)/top_place \
	  SCAN_TOP_NETLIST=$(SCAN_PLACED_NETLIST)

# ===========================================================================
# Negative runs
# ===========================================================================

# Two broken inputs must each fail exactly one chain and pass the rest: a
# netlist copy in which chain 3 bypasses its flop 100, seen one stage short,
# and a chain file that gives chain 5 one stage more than it has.
SCAN_NEGATIVE := $(SCAN_BUILD)/tile_negative
scan_only_fails = awk -v chain=$(1) -v seen=$(2) \
  '$$1 ~ /^[0-9]+$$/ { if ($$1 == chain) { hit = ($$3 == seen && $$4 == "FAIL") } else if ($$4 != "PASS") { other++ } } \
   END { if (hit && !other && status) { print "negative run: chain " chain " fails as intended"; exit 0 } \
         print "negative run: the broken input was not caught"; exit 1 }' status=$$status $(SCAN_NEGATIVE)/$(3)/result.txt

scan-shift-tile-negative:
	@mkdir -p $(SCAN_NEGATIVE)
	$(SCAN_SCRIPT) mutate --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) --chain 3 --position 100 \
	  --out $(SCAN_NEGATIVE)/bypass.v
	$(call scan_shift_run,$(SCAN_NEGATIVE)/bypass,tile,--netlist $(SCAN_NEGATIVE)/bypass.v --chains $(SCAN_TILE_CHAINS) \
	  $(SCAN_TILE_MODE),$(call scan_only_fails,3,718,bypass))
	awk '/^chain 5 / { $$4 = $$4 + 1 } { print }' $(SCAN_TILE_CHAINS) > $(SCAN_NEGATIVE)/long_chain.txt
	$(call scan_shift_run,$(SCAN_NEGATIVE)/length,tile,--netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_NEGATIVE)/long_chain.txt \
	  $(SCAN_TILE_MODE),$(call scan_only_fails,5,718,length))
