# ---------------------------------------------------------------------------
# signoff.mk : every level to GDS, the sign-off runs and the own checks
# ---------------------------------------------------------------------------

TILE_SIGNOFF_OUT := $(BUILD)/tile/signoff
TOP_SIGNOFF_OUT  := $(BUILD)/top/signoff

.PHONY: signoff signoff-tile-flow signoff-tile signoff-top-flow signoff-top signoff-checks views

# Cores for each sign-off run, pinned so that runs repeat. Under make -j2 the
# tile ECO's run goes beside the top's flow, which reads only the ECO tile's
# views; the tile's own run comes first, since the ECO reads its drop map.
# The flow's own makes run serially under any -j (mk/flow_tile.mk).
SIGNOFF_JOBS ?= 4

# --record after a change that moves the main figures, whose file
# (runs/signoff.csv) is then committed
SIGNOFF_FLAGS ?=

# The own checks follow the top's run, whose netlist copy they read. A run
# that ends in SIGNOFF FAIL stops make there with exit 2, its report kept
# and its stamp unwritten; make signoff-checks then runs the own checks.
signoff: signoff-tile signoff-top signoff-tile-eco
	$(MAKE) --no-print-directory signoff-checks

# ===========================================================================
# Sign-off runs
# ===========================================================================

# A run is redone when the content of what it reads changes: the RTL, the
# benches and their cases, the constraints, the configurations, the level's
# layout and the command's version. Its stamp is written only when the run
# exits without failure. The unit benches are read by no sign-off run.
SIGNOFF_SOURCES = design.json $(filter-out tests/units/%,$(shell git ls-files rtl tb sim tests constraints signoff designs))
TILE_LAYOUT     = $(addprefix $(BUILD)/tile/orfs/results/asap7/tile/base/,1_2_yosys.v 6_final.odb 6_final.gds)
TOP_LAYOUT      = $(BUILD)/top/synth.v \
                  $(addprefix $(BUILD)/top/orfs/results/asap7/top/base/,6_final.odb 6_final.gds)

$(BUILD)/tile/signoff.hash: FORCE
	@set -e -o pipefail; \
	{ sha256sum $(SIGNOFF_SOURCES) $(TILE_LAYOUT); signoff --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: sign-off inputs changed"; fi

$(BUILD)/tile/signoff.done: $(BUILD)/tile/signoff.hash
	rm -f $@
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TILE_SIGNOFF_OUT)
	cp $< $@

# The top's run also reads the report of the hot-spot ECO's tile, on which
# it is built.
$(BUILD)/top/signoff.hash: FORCE
	@set -e -o pipefail; \
	{ sha256sum $(SIGNOFF_SOURCES) $(TOP_LAYOUT) $(TILE_ECO_SIGNOFF_OUT)/report.json; signoff --version; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: sign-off inputs changed"; fi

$(BUILD)/top/signoff.done: $(BUILD)/top/signoff.hash
	rm -f $@
	signoff run signoff/top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT)
	cp $< $@

# ===========================================================================
# Order
# ===========================================================================

# The tile's flow runs once, ahead of every branch. Each run's stamp is made
# by a make of its own, which reads the layout only once it exists.
signoff-tile-flow:
	$(MAKE) --no-print-directory tile-final

signoff-tile: signoff-tile-flow
	$(MAKE) --no-print-directory $(BUILD)/tile/signoff.done

# The top is built on the hot-spot ECO's tile. The ECO's edit reads the
# frozen tile's drop map and so follows the frozen tile's run; under make
# -j2 the ECO's own run then goes beside the top's flow.
$(BUILD)/tile/eco.hash: | signoff-tile

signoff-top-flow: tile-eco
	$(MAKE) --no-print-directory tile-abstract tile-eco-views
	$(MAKE) --no-print-directory top-synth top-final

# The ECO tile's run must pass before the top's, which reads its report.
signoff-top: signoff-tile-eco signoff-top-flow
	$(MAKE) --no-print-directory $(BUILD)/top/signoff.done

# Own checks on the signed-off layouts. Each fails on a miss, a missing
# input or an unparsed figure; -k lets every one report.
SIGNOFF_CHECKS = scan-shift-tile scan-shift-top flat-timing \
                 clock-report-tile clock-report-top final-checks-tile final-checks-top \
                 ir-map-tile ir-map-top check-top-cavities

signoff-checks:
	$(MAKE) --no-print-directory -k TOP_CHECK_ODB=$(BUILD)/top/orfs/results/asap7/top/base/6_final.odb \
	  $(SIGNOFF_CHECKS)

# ===========================================================================
# Hand-off views
# ===========================================================================

VIEWS := $(BUILD)/views
TILE_ECO_FINAL := $(BUILD)/tile/orfs/results/asap7/tile/eco
TOP_FINAL      := $(BUILD)/top/orfs/results/asap7/top/base

# The tile's views come from the hot-spot ECO's database, each timing view
# in a session of its own corner with the ECO's extraction. The top is built
# and timed on the same tile (mk/tile_views.mk), whose abstract and pins
# equal the frozen tile's.
views: $(TILE_ECO_SIGNOFF_OUT)/report.json $(TOP_SIGNOFF_OUT)/report.json
	@mkdir -p $(VIEWS)/tile $(VIEWS)/top
	cp $(TILE_ECO_FINAL)/6_final.gds $(VIEWS)/tile/acq_tile.gds
	cp $(TILE_ECO_SIGNOFF_OUT)/layout/final.v $(VIEWS)/tile/acq_tile.v
	for corner in SS FF TT; do \
	  TILE_VIEW_CORNER=$$corner TILE_VIEW_ODB=$(TILE_ECO_FINAL)/6_final.odb TILE_VIEW_SPEF=$(TILE_ECO_FINAL)/6_final.spef \
	  TILE_VIEW_DIR=$(VIEWS)/tile openroad -no_init -threads 4 -exit flow/tile/abstract.tcl \
	    > $(VIEWS)/tile/abstract_$$corner.log 2>&1 || { tail -20 $(VIEWS)/tile/abstract_$$corner.log; exit 1; }; \
	  cp $(TILE_ECO_SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS)/tile/acq_tile_$$corner.spef; \
	done
	cmp -s $(VIEWS)/tile/acq_tile.lef $(BUILD)/tile/acq_tile.lef \
	  || { echo "views: the ECO tile's abstract differs from the frozen tile's, on which the top was built"; exit 1; }
	cp constraints/tile.sdc $(VIEWS)/tile/acq_tile.sdc
	cp $(TOP_FINAL)/6_final.gds $(VIEWS)/top/acq_top.gds
	cp $(TOP_SIGNOFF_OUT)/layout/final.v $(VIEWS)/top/acq_top.v
	for corner in SS FF TT; do cp $(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS)/top/acq_top_$$corner.spef; done
	cp constraints/top_func.sdc constraints/top_shift.sdc $(VIEWS)/top/
	for corner in SS FF TT; do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(TOP_FINAL)/6_final.odb \
	  HANDOFF_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  HANDOFF_TILE_LIB=$(BUILD)/tile/eco_views/acq_tile_$$(echo $$corner | sed 's/SS/slow/;s/FF/fast/;s/TT/typical/').lib \
	  HANDOFF_DIR=$(VIEWS)/top openroad -no_init -threads 4 -exit flow/top/handoff.tcl \
	    > $(VIEWS)/top/handoff_$$corner.log 2>&1 || { tail -20 $(VIEWS)/top/handoff_$$corner.log; exit 1; }; \
	done
	@ls -l $(VIEWS)/tile $(VIEWS)/top
