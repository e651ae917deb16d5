# ---------------------------------------------------------------------------
# flat_timing.mk : top and tiles timed flat in every mode and corner
# ---------------------------------------------------------------------------

FLAT_BUILD             ?= $(BUILD)/flat_timing
FLAT_TOP_NETLIST       ?= $(BUILD)/top/signoff/layout/final.v
FLAT_TOP_PARASITICS    ?= $(BUILD)/top/signoff/parasitics
FLAT_TILE_NETLIST      ?= $(BUILD)/tile/eco_signoff/layout/final.v
FLAT_TILE_PARASITICS   ?= $(BUILD)/tile/eco_signoff/parasitics
FLAT_EXTRA_SDC         ?=
FLAT_SCAN_CASE         ?= flops
FLAT_UNANNOTATED_LIMIT ?= 10

# Each session holds one mode at one corner, about 5 GB, so two run at once.
FLAT_JOBS     ?= 2
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF

.PHONY: flat-timing flat-timing-placed flat-timing-negative $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_SESSIONS))
	tclsh scripts/flat_timing/summary.tcl $(FLAT_BUILD) $(FLAT_UNANNOTATED_LIMIT) \
	  $(addprefix $(FLAT_BUILD)/,$(FLAT_SESSIONS))

# ===========================================================================
# Sessions
# ===========================================================================

# FLAT_TOP_PARASITICS=none times the top's wires unannotated, for a top that
# is not yet routed.
flat_mode   = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_top_spef = $(if $(filter none,$(FLAT_TOP_PARASITICS)),none,$(FLAT_TOP_PARASITICS)/$(call flat_corner,$(1)).spef)

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@rm -rf $(FLAT_BUILD)/$* && mkdir -p $(FLAT_BUILD)/$*
	@echo "flat timing: $* on $(FLAT_TOP_NETLIST)"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(FLAT_BUILD)/$* \
	  FLAT_SDC=constraints/top_$(call flat_mode,$*).sdc FLAT_EXTRA_SDC='$(FLAT_EXTRA_SDC)' FLAT_SCAN_CASE=$(FLAT_SCAN_CASE) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$*) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(call flat_corner,$*).spef \
	  /usr/bin/time -f "resources %e s %M KB" -o $(FLAT_BUILD)/$*/resources.txt \
	  sta -no_splash -threads 4 -exit scripts/flat_timing/flat_timing.tcl > $(FLAT_BUILD)/$*/sta.log 2>&1 \
	  || { grep -v "^Warning" $(FLAT_BUILD)/$*/sta.log | tail -5; echo "flat timing: $* failed"; exit 1; }

# ===========================================================================
# Placed top
# ===========================================================================

# Until the top is routed, its placed netlist stands in, with unannotated
# wires and without a clock tree.
FLAT_PLACED_ODB ?= $(BUILD)/top/orfs/results/asap7/top/base/3_place.odb

$(FLAT_BUILD)/placed/top.v: $(FLAT_PLACED_ODB) scripts/flat_timing/placed_netlist.tcl
	@mkdir -p $(@D)
	FLAT_PLACED_ODB=$< FLAT_PLACED_NETLIST=$@ \
	  openroad -no_init -threads 4 -exit scripts/flat_timing/placed_netlist.tcl > $(@D)/netlist.log 2>&1

flat-timing-placed: $(FLAT_BUILD)/placed/top.v
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$< FLAT_TOP_PARASITICS=none

# ===========================================================================
# Negative run
# ===========================================================================

# A missing tile SPEF must stop the session with its own message.
flat-timing-negative:
	@if $(MAKE) --no-print-directory flat-timing-func-SS FLAT_BUILD=$(FLAT_BUILD)/negative \
	    FLAT_TILE_PARASITICS=$(FLAT_BUILD)/negative/absent > /dev/null 2>&1; then \
	  echo "flat-timing-negative: a run without the tile SPEF passed"; exit 1; \
	fi
	grep "missing input $(FLAT_BUILD)/negative/absent/SS.spef" $(FLAT_BUILD)/negative/func-SS/sta.log
	@echo "flat-timing-negative: the run stopped on the missing SPEF, as it must"
