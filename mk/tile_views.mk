# ---------------------------------------------------------------------------
# tile_views.mk : tile abstract and timing views for the top
# ---------------------------------------------------------------------------

# The routed tile when it exists, else the placed one
TILE_VIEW_RESULTS := $(BUILD)/tile/orfs/results/asap7/tile/base
TILE_VIEW_ODB      = $(if $(wildcard $(TILE_VIEW_RESULTS)/6_final.odb),$(TILE_VIEW_RESULTS)/6_final.odb,$(BUILD)/tile/place.odb)
TILE_VIEW_SPEF     = $(TILE_VIEW_RESULTS)/6_final.spef
TILE_VIEW_INPUTS   = flow/tile/abstract.tcl flow/view_sdc.tcl constraints/tile.sdc

.PHONY: tile-abstract
tile-abstract: $(BUILD)/tile/acq_tile.lef

# Redone when the content of the script, the constraints or the database
# changes, never for a new date alone
$(BUILD)/tile/views.hash: $(TILE_VIEW_ODB) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TILE_VIEW_INPUTS) $(TILE_VIEW_ODB); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: view inputs changed"; fi

$(BUILD)/tile/acq_tile.lef: $(BUILD)/tile/views.hash
	for corner in SS FF TT; do \
	  TILE_VIEW_CORNER=$$corner TILE_VIEW_ODB=$(TILE_VIEW_ODB) TILE_VIEW_SPEF=$(TILE_VIEW_SPEF) \
	  TILE_VIEW_DIR=$(BUILD)/tile openroad -no_init -threads $(THREADS) -exit flow/tile/abstract.tcl \
	    > $(BUILD)/tile/abstract_$$corner.log 2>&1 || { tail -20 $(BUILD)/tile/abstract_$$corner.log; exit 1; }; \
	done
