# ---------------------------------------------------------------------------
# checks.mk : the project's own checks of floorplan and scan targets
# ---------------------------------------------------------------------------

CHECK_RUN = openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: check-tile-floorplan check-top-floorplan check-top-place check-top-floorplan-negative
check-tile-floorplan: $(BUILD)/tile/place.odb
	CHECK_LEVEL=tile CHECK_STAGE=floorplan CHECK_ODB=$(BUILD)/tile/floorplan.odb CHECK_CONFIG=flow/tile/config.mk $(CHECK_RUN)
	CHECK_LEVEL=tile CHECK_STAGE=place CHECK_ODB=$(BUILD)/tile/place.odb CHECK_CONFIG=flow/tile/config.mk $(CHECK_RUN)

# CI makes the top's floorplan database on the placed tile's abstract and
# checks it there; the placed top adds the stitched chains.
check-top-floorplan: $(BUILD)/top/floorplan.odb
	CHECK_LEVEL=top CHECK_STAGE=floorplan CHECK_ODB=$(BUILD)/top/floorplan.odb CHECK_CONFIG=flow/top/config.mk $(CHECK_RUN)

check-top-place: $(BUILD)/top/place.odb
	CHECK_LEVEL=top CHECK_STAGE=place CHECK_ODB=$(BUILD)/top/place.odb CHECK_CONFIG=flow/top/config.mk $(CHECK_RUN)

# The negative run spoils the floorplan database in memory (CHECK_BREAK=1)
# and reads a copy of the settings with M8 as the top routing layer. It
# must fail, and on every group of targets.
TOP_NEGATIVE_CONFIG := $(BUILD)/top/check_negative_config.mk
TOP_NEGATIVE_LOG    := $(BUILD)/top/check_floorplan_negative.log
TOP_NEGATIVE_FAULTS := "MAX_ROUTING_LAYER is M8" "has a pin on M8" "special wire on M8" "not scan flops" \
                       "not under a VSS bump column" "is R0, not MX" "off the 50 um bump pitch" \
                       "not the mirror image" "the spine is up to" "channel from x" "is MY, not R0" \
                       "does not face an arm's end" "on the north edge, not west" "chain 0 forks or breaks" \
                       "det_data\[0\] at .* lies outside" "routed on M8"

check-top-floorplan-negative: $(BUILD)/top/floorplan.odb
	sed 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M8/' flow/top/config.mk > $(TOP_NEGATIVE_CONFIG)
	@if CHECK_LEVEL=top CHECK_STAGE=floorplan CHECK_BREAK=1 CHECK_ODB=$(BUILD)/top/floorplan.odb \
	    CHECK_CONFIG=$(TOP_NEGATIVE_CONFIG) $(CHECK_RUN) > $(TOP_NEGATIVE_LOG) 2>&1; then \
	  echo "check_floorplan passed a spoiled top"; exit 1; \
	fi
	@grep -h "^NOTE\|^FAIL\|^FLOORPLAN" $(TOP_NEGATIVE_LOG)
	@for fault in $(TOP_NEGATIVE_FAULTS); do \
	  grep -q "^FAIL .*$$fault" $(TOP_NEGATIVE_LOG) || { echo "negative run: no fault reads '$$fault'"; exit 1; }; \
	done
	@echo "negative run failed on every spoiled target, as it must"

# Cells and banks in the cavities, clear of every tile's L. CHECK_STAGE
# names the database; CHECK_BREAK=1 moves one cell onto a tile, and the
# check must then fail.
TOP_CHECK_ODB ?= $(BUILD)/top/place.odb
.PHONY: check-top-cavities check-top-cavities-negative
check-top-cavities:
	CHECK_ODB=$(TOP_CHECK_ODB) openroad -no_init -threads 4 -exit scripts/check_cavities.tcl

check-top-cavities-negative:
	@if CHECK_ODB=$(TOP_CHECK_ODB) CHECK_BREAK=1 openroad -no_init -threads 4 -exit scripts/check_cavities.tcl \
	    > $(BUILD)/check_cavities_negative.log 2>&1; then \
	  echo "check_cavities passed a cell moved onto a tile"; exit 1; \
	else \
	  grep -h "check_cavities:\|FLW-0983" $(BUILD)/check_cavities_negative.log; echo "negative run failed as it must"; \
	fi

# Nets that must pass each tile arm, against the spine's tracks there
SPINE_ODB ?= $(BUILD)/top/cts.odb
.PHONY: top-spine-cut
top-spine-cut:
	SPINE_ODB=$(SPINE_ODB) openroad -no_init -threads 4 -exit scripts/spine_cut.tcl

# The global route's overflow reader (flow/top/route_overflow.tcl) on set
# cases: two readings and three inputs on which it must stop.
.PHONY: check-route-overflow
check-route-overflow:
	CASE_DIR=$(BUILD)/route_overflow_cases openroad -no_init -exit scripts/route_overflow_cases.tcl

# Every cell of a placed top joined to VDD and VSS of the grid. The tree
# stage runs it on its own database.
GRID_ODB ?= $(BUILD)/top/cts.odb
.PHONY: check-top-grid
check-top-grid:
	CHECK_ODB=$(GRID_ODB) openroad -no_init -threads 4 -exit scripts/check_grid.tcl

# Tile pins against the top's M5 tracks in each column (west edges in um).
# CHECK_NARROW cuts one pin back to a single wire, and the check must fail.
TILE_PIN_ODB     ?= $(BUILD)/tile/orfs/results/asap7/tile/base/6_final.odb
TILE_PIN_COLUMNS ?= 12 112 212 312
.PHONY: check-tile-pins check-tile-pins-negative
check-tile-pins:
	CHECK_ODB=$(TILE_PIN_ODB) CHECK_COLUMNS='$(TILE_PIN_COLUMNS)' \
	  openroad -no_init -threads 4 -exit scripts/check_tile_pins.tcl

check-tile-pins-negative:
	@if CHECK_ODB=$(TILE_PIN_ODB) CHECK_COLUMNS='$(TILE_PIN_COLUMNS)' CHECK_NARROW='bc_chip[0]' \
	    openroad -no_init -threads 4 -exit scripts/check_tile_pins.tcl > $(BUILD)/check_tile_pins_negative.log 2>&1; then \
	  echo "check_tile_pins passed a pin narrowed to one wire"; exit 1; \
	else \
	  grep -h "^FAIL\|missed\|FLW-0872\|PIN TRACK" $(BUILD)/check_tile_pins_negative.log; echo "negative run failed as it must"; \
	fi


# Under make -jN the ECO tile's views must follow the frozen tile's abstract
# (scripts/check_make_order.sh). The negative run checks a copy of the
# committed tree whose ECO views lack that prerequisite, and must fail.
.PHONY: check-make-order check-make-order-negative
check-make-order:
	scripts/check_make_order.sh .

check-make-order-negative:
	@rm -rf $(BUILD)/make_order_negative && mkdir -p $(BUILD)/make_order_negative/tree
	git archive HEAD | tar -x -C $(BUILD)/make_order_negative/tree
	sed -i 's#^\(\$$(TILE_ECO_VIEWS)/acq_tile.lef: \$$(BUILD)/tile/eco_views.hash\) | \$$(BUILD)/tile/acq_tile.lef$$#\1#' \
	  $(BUILD)/make_order_negative/tree/mk/tile_views.mk
	@if grep -q 'eco_views.hash | ' $(BUILD)/make_order_negative/tree/mk/tile_views.mk; then \
	  echo "negative run: the copy still orders the views"; exit 1; \
	fi
	@if scripts/check_make_order.sh $(BUILD)/make_order_negative/tree > $(BUILD)/make_order_negative/check.log 2>&1; then \
	  cat $(BUILD)/make_order_negative/check.log; echo "check_make_order passed views made in either order"; exit 1; \
	else \
	  grep -h "^FAIL" $(BUILD)/make_order_negative/check.log; echo "negative run failed as it must"; \
	fi

# Every clock gate's enable from registers and ports of the gate's own
# clock (scripts/check_gate_enables.tcl), on the top's synthesized database
# or any later one (GATE_ODB). The negative run joins one core gate's
# enable to the AXI register GATE_OPEN and must fail on that gate.
GATE_ODB ?= $(BUILD)/top/synth.odb
GATE_CHECK = CHECK_ODB=$(GATE_ODB) CHECK_SDC=$(abspath constraints/top_func.sdc) \
             CHECK_TILE_LIB=$(abspath $(TOP_TILE_VIEWS))/acq_tile_slow.lib \
             PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
.PHONY: check-gate-enables check-gate-enables-negative
check-gate-enables:
	@mkdir -p $(BUILD)
	@set -o pipefail; $(GATE_CHECK) openroad -no_init -threads 4 -exit scripts/check_gate_enables.tcl \
	  2>&1 | tee $(BUILD)/check_gate_enables.log | grep '^check_gate_enables\|^Error'

check-gate-enables-negative:
	@mkdir -p $(BUILD)
	@if $(GATE_CHECK) CHECK_NEGATIVE=1 openroad -no_init -threads 4 -exit scripts/check_gate_enables.tcl \
	    > $(BUILD)/check_gate_enables_negative.log 2>&1; then \
	  echo "check_gate_enables passed a core gate enabled from an AXI register"; exit 1; \
	elif ! grep -q '^check_gate_enables: FAIL u_window_reader/.*clocked by {axi_clk}' $(BUILD)/check_gate_enables_negative.log; then \
	  grep '^check_gate_enables\|^Error' $(BUILD)/check_gate_enables_negative.log; \
	  echo "check_gate_enables failed, but not on the joined gate"; exit 1; \
	else \
	  grep '^check_gate_enables' $(BUILD)/check_gate_enables_negative.log; echo "negative run failed as it must"; \
	fi
