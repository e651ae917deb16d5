# ---------------------------------------------------------------------------
# checks.mk : the project's own checks of floorplan and scan targets
# ---------------------------------------------------------------------------

CHECK_RUN = openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: check-tile-floorplan check-top-floorplan check-top-place
check-tile-floorplan: $(BUILD)/tile/place.odb
	CHECK_LEVEL=tile CHECK_STAGE=floorplan CHECK_ODB=$(BUILD)/tile/floorplan.odb CHECK_CONFIG=flow/tile/config.mk $(CHECK_RUN)
	CHECK_LEVEL=tile CHECK_STAGE=place CHECK_ODB=$(BUILD)/tile/place.odb CHECK_CONFIG=flow/tile/config.mk $(CHECK_RUN)

# CI makes the top's floorplan database on the placed tile's abstract and
# checks it there; the placed top adds the stitched chains.
check-top-floorplan: $(BUILD)/top/floorplan.odb
	CHECK_LEVEL=top CHECK_STAGE=floorplan CHECK_ODB=$(BUILD)/top/floorplan.odb CHECK_CONFIG=flow/top/config.mk $(CHECK_RUN)

check-top-place: $(BUILD)/top/place.odb
	CHECK_LEVEL=top CHECK_STAGE=place CHECK_ODB=$(BUILD)/top/place.odb CHECK_CONFIG=flow/top/config.mk $(CHECK_RUN)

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
