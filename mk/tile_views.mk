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

# ===========================================================================
# Views of the hot-spot ECO's tile, on which the top is built
# ===========================================================================

# The same script on the ECO's routed database and its extraction, one
# corner a session. The ECO keeps the frozen tile's pins and outline, so
# its abstract must equal the frozen one; its timing differs by the moved
# clock drivers.
TILE_ECO_VIEWS     := $(BUILD)/tile/eco_views
TILE_ECO_VIEW_ODB   = $(BUILD)/tile/orfs/results/asap7/tile/eco/6_final.odb
TILE_ECO_VIEW_SPEF  = $(BUILD)/tile/orfs/results/asap7/tile/eco/6_final.spef

.PHONY: tile-eco-views
tile-eco-views: $(TILE_ECO_VIEWS)/acq_tile.lef

$(BUILD)/tile/eco_views.hash: FORCE
	@mkdir -p $(@D)
	@set -e -o pipefail; \
	{ sha256sum $(TILE_VIEW_INPUTS) $(TILE_ECO_VIEW_ODB) $(TILE_ECO_VIEW_SPEF); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: ECO view inputs changed"; fi

# The frozen tile's abstract, against which this one is compared, is made
# first: under make -jN the two would otherwise run side by side.
$(TILE_ECO_VIEWS)/acq_tile.lef: $(BUILD)/tile/eco_views.hash | $(BUILD)/tile/acq_tile.lef
	@mkdir -p $(TILE_ECO_VIEWS)
	for corner in SS FF TT; do \
	  TILE_VIEW_CORNER=$$corner TILE_VIEW_ODB=$(TILE_ECO_VIEW_ODB) TILE_VIEW_SPEF=$(TILE_ECO_VIEW_SPEF) \
	  TILE_VIEW_DIR=$(TILE_ECO_VIEWS) openroad -no_init -threads $(THREADS) -exit flow/tile/abstract.tcl \
	    > $(TILE_ECO_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(TILE_ECO_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	cmp $@ $(BUILD)/tile/acq_tile.lef \
	  || { echo "tile: the ECO's abstract differs from the frozen tile's"; rm -f $@; exit 1; }
