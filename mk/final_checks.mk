# ---------------------------------------------------------------------------
# final_checks.mk : clock trees, Vt share, utilization and IR maps
# ---------------------------------------------------------------------------

FINAL_BUILD   := $(BUILD)/final_checks
FINAL_RESULTS  = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
FINAL_RUN     := openroad -no_init -no_splash -threads 4 -exit

# Trial bounds, which may only be tightened: SLVT_LIMIT in percent of cells
# and of cell area, CLOCK_SLEW_LIMIT as a clock-path transition limit in ps.
SLVT_LIMIT       ?= 35
CLOCK_SLEW_LIMIT ?=

.PHONY: clock-report-tile clock-report-top final-checks-tile final-checks-top ir-map-tile ir-map-top \
        clock-report-tile-negative final-checks-tile-negative ir-map-tile-negative FINAL_FORCE
FINAL_FORCE:

# ===========================================================================
# Clock trees
# ===========================================================================

# One session for each level, corner and mode: $(FINAL_BUILD)/clock/LEVEL_CORNER_MODE.rpt
CLOCK_CORNERS := SS FF TT
CLOCK_MODES   := func shift
CLOCK_SDC_tile_func  = constraints/tile.sdc
CLOCK_SDC_tile_shift = constraints/tile.sdc
CLOCK_SDC_top_func   = constraints/top_func.sdc
CLOCK_SDC_top_shift  = constraints/top_shift.sdc
CLOCK_VIEW_SS = slow
CLOCK_VIEW_FF = fast
CLOCK_VIEW_TT = typical

# The top's banks have one view for every corner; the tiles carry their
# tree's insertion in their own view of the corner.
CLOCK_BLOCKS_top = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                   $(BUILD)/tile/eco_views/acq_tile_$(CLOCK_VIEW_$(1)).lib

clock_word = $(word $(1),$(subst _, ,$(2)))
clock_runs = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(FINAL_BUILD)/clock/$(1)_$(corner)_$(mode).rpt))

define clock_recipe
@mkdir -p $(@D)
@rm -f $@
@set -o pipefail; \
level=$(call clock_word,1,$*); corner=$(call clock_word,2,$*); mode=$(call clock_word,3,$*); \
CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_WORK=$(@D) \
CLOCK_ODB=$(call FINAL_RESULTS,$(call clock_word,1,$*))/6_final.odb \
CLOCK_SPEF=$(BUILD)/$$level/signoff/parasitics/$$corner.spef \
CLOCK_SDC=$(CLOCK_SDC_$(call clock_word,1,$*)_$(call clock_word,3,$*)) \
CLOCK_SLEW_LIMIT='$(CLOCK_SLEW_LIMIT)' \
$(if $(filter top,$(call clock_word,1,$*)),CLOCK_BLOCK_LIBS='$(call CLOCK_BLOCKS_top,$(call clock_word,2,$*))' CLOCK_TREE_BLOCKS=acq_tile) \
$(FINAL_RUN) scripts/clock_report.tcl 2>&1 | tee $@.log | grep -v '^\[INFO\|STA-1212' > $@.new \
  || { cat $@.new; exit 1; }
@mv $@.new $@
endef

$(FINAL_BUILD)/clock/%.rpt: FINAL_FORCE
	$(clock_recipe)

$(FINAL_BUILD)/negative/clock/%.rpt: FINAL_FORCE
	$(clock_recipe)

# Each row: registers, insertion delay min, mean and max, skew, worst slew,
# limit and pins over it, all in ps.
clock_table = printf '%-5s %-3s %-6s %-11s %6s %8s %8s %8s %7s %7s %7s %5s\n' \
                level cor mode clock regs min mean max skew slew limit over; \
              grep -h '^ROW' $(1) | cut -c5-

clock-report-tile: $(call clock_runs,tile)
	@$(call clock_table,$^)

clock-report-top: $(call clock_runs,top)
	@$(call clock_table,$^)

# A 20 ps clock-path limit, below every tree's slew, must fail the report.
clock-report-tile-negative:
	@mkdir -p $(FINAL_BUILD)
	@if $(MAKE) --no-print-directory CLOCK_SLEW_LIMIT=20 $(FINAL_BUILD)/negative/clock/tile_SS_func.rpt \
	    > $(FINAL_BUILD)/negative_clock.log 2>&1; then \
	  echo "clock report passed a 20 ps clock-path limit"; exit 1; \
	else \
	  grep -h "^FAIL\|over the limit" $(FINAL_BUILD)/negative_clock.log; echo "negative run failed as it must"; \
	fi

# ===========================================================================
# Vt share and utilization
# ===========================================================================

final_checks = @mkdir -p $(FINAL_BUILD); set -o pipefail; \
               FINAL_LEVEL=$(1) FINAL_ODB=$(call FINAL_RESULTS,$(1))/6_final.odb \
               FINAL_FLOORPLAN_ODB=$(call FINAL_RESULTS,$(1))/2_floorplan.odb FINAL_SLVT_LIMIT=$(2) \
               $(FINAL_RUN) scripts/final_checks.tcl 2>&1 | grep -v '^\[INFO' | tee $(FINAL_BUILD)/$(3)

final-checks-tile:
	$(call final_checks,tile,$(SLVT_LIMIT),final_checks_tile.rpt)

final-checks-top:
	$(call final_checks,top,$(SLVT_LIMIT),final_checks_top.rpt)

# A 10% SLVT bound, below the tile's share, must fail the check.
final-checks-tile-negative:
	@mkdir -p $(FINAL_BUILD)
	@if $(MAKE) --no-print-directory SLVT_LIMIT=10 final-checks-tile > $(FINAL_BUILD)/negative_final.log 2>&1; then \
	  echo "final checks passed a 10% SLVT bound"; exit 1; \
	else \
	  grep -h "^FAIL" $(FINAL_BUILD)/negative_final.log; echo "negative run failed as it must"; \
	fi

# ===========================================================================
# IR drop maps
# ===========================================================================

# The sign-off analyses the drop at the typical corner, whose supply the
# platform gives. The specification's 3% at 1.25 times virus power is
# shared between the levels at virus power.
IR_SUPPLY   := $(shell awk '$$2 == "TC_VOLTAGE" {print $$4}' $(FLOW_HOME)/platforms/asap7/config.mk)
IR_TOTAL    := $(shell awk 'BEGIN {print 3.0 / 1.25}')
IR_LIMITS   := signoff/tile.limits.toml signoff/top.limits.toml

# Maps of a later database (the ECO) take another sign-off folder and name.
IR_TILE_SIGNOFF ?= $(BUILD)/tile/signoff
IR_TILE_DEF     ?= $(call FINAL_RESULTS,tile)/6_final.def
IR_TILE_IMAGE   ?= runs/tile/ir
IR_TOP_SIGNOFF  ?= $(BUILD)/top/signoff
IR_TOP_DEF      ?= $(call FINAL_RESULTS,top)/6_final.def
IR_TOP_IMAGE    ?= runs/top/ir
# The top stands on the hot-spot ECO's tile, whose own drop is added at
# each tile's pins.
IR_TOP_BLOCK_DEF     ?= $(BUILD)/tile/orfs/results/asap7/tile/eco/6_final.def
IR_TOP_BLOCK_SIGNOFF ?= $(BUILD)/tile/eco_signoff

ir_map = @mkdir -p $(FINAL_BUILD); set -o pipefail; \
         $(PYTHON) scripts/ir_map.py --supply $(IR_SUPPLY) --total $(IR_TOTAL) --limits $(IR_LIMITS) $(1) \
           | tee $(FINAL_BUILD)/$(2)

ir-map-tile:
	$(call ir_map,--level tile --signoff $(IR_TILE_SIGNOFF) --def $(IR_TILE_DEF) --image $(IR_TILE_IMAGE),ir_map_tile.rpt)

# The top's drop at each tile's pins is added to the tile's own drop.
ir-map-top:
	$(call ir_map,--level top --signoff $(IR_TOP_SIGNOFF) --def $(IR_TOP_DEF) --image $(IR_TOP_IMAGE) --bin 2 \
	  --block-master acq_tile --block-def $(IR_TOP_BLOCK_DEF) --block-signoff $(IR_TOP_BLOCK_SIGNOFF),ir_map_top.rpt)

# A voltage file with one unreadable value must fail the map.
ir-map-tile-negative:
	@mkdir -p $(FINAL_BUILD)/negative/ir
	cp $(IR_TILE_SIGNOFF)/ir/VDD.voltage.csv $(FINAL_BUILD)/negative/ir/
	sed '1000s/,[^,]*$$/,nan-volts/' $(IR_TILE_SIGNOFF)/ir/VSS.voltage.csv > $(FINAL_BUILD)/negative/ir/VSS.voltage.csv
	@if $(MAKE) --no-print-directory IR_TILE_SIGNOFF=$(FINAL_BUILD)/negative IR_TILE_IMAGE=$(FINAL_BUILD)/negative/ir \
	    ir-map-tile > $(FINAL_BUILD)/negative_ir.log 2>&1; then \
	  echo "IR map passed a corrupted voltage file"; exit 1; \
	else \
	  grep -h "^FAIL" $(FINAL_BUILD)/negative_ir.log; echo "negative run failed as it must"; \
	fi
