# ===========================================================================
# flow_tile.mk : tile flow from RTL to GDS
# ===========================================================================

TILE_BUILD   := $(BUILD)/tile
TILE_WORK    := $(abspath $(TILE_BUILD))/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/tile/base
TILE_CONFIG  := $(abspath flow/tile/config.mk)

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN. The
# platform sets DONT_USE_CELLS itself, and only the command line wins.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One thread count, so that placement and repair repeat exactly.
# The flow's do- targets name no prerequisites among themselves, and its
# composite targets (do-floorplan, do-finish, do-gds) hand several of them
# to one make, so they keep their order only in a serial make. -j1 keeps
# the jobserver of make -jN out of the flow; make says so in a warning.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TILE_CONFIG) \
            WORK_HOME=$(TILE_WORK) \
            NUM_CORES=8 \
            DONT_USE_CELLS='$(TILE_DONT_USE)' \
            $(if $(TILE_RTL),TILE_RTL='$(abspath $(TILE_RTL))')

# ===========================================================================
# Stage inputs
# ===========================================================================

# Each stage hashes the content of its inputs and its own section of the
# configuration. The checkout is laid anew for every run, so file dates say
# nothing; a hash file only changes when the content does.
TILE_RTL_FILES = $(or $(TILE_RTL),rtl/acq_pkg.sv rtl/lib/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv)))

TILE_SYNTH_INPUTS     = $(TILE_RTL_FILES)
TILE_FLOORPLAN_INPUTS = constraints/tile.sdc /opt/signoff/sdc.tcl \
                        flow/tile/pins.tcl flow/tile/scan_swap.tcl flow/tile/tapcell.tcl \
                        flow/tile/pdn.tcl flow/tile/check_floorplan.tcl flow/tile/checks.tcl
TILE_PLACE_INPUTS     = flow/tile/scan_stitch.tcl flow/tile/scan_enable_tree.tcl flow/tile/check_place.tcl \
                        flow/tile/checks.tcl flow/tile/report.tcl
TILE_CTS_INPUTS       = constraints/tile.sdc /opt/signoff/sdc.tcl flow/tile/wire_rc.tcl flow/tile/clock_keepout.tcl \
                        flow/tile/clock_tree.tcl flow/tile/clock_report.tcl flow/tile/report.tcl
TILE_GRT_INPUTS       = flow/tile/global_route_prepare.tcl flow/tile/pin_strip.tcl flow/tile/global_route.tcl flow/tile/clock_report.tcl flow/tile/report.tcl
TILE_ROUTE_INPUTS     = flow/tile/global_route.tcl
TILE_FINAL_INPUTS     = flow/tile/final_prepare.tcl flow/tile/final_report.tcl flow/tile/clock_report.tcl flow/tile/report.tcl \
                        flow/tile/image.tcl

tile_section = awk -v want='$(1)' '/^\# =+ [A-Z]/ {section = $$NF} section == want || section == "Design"' flow/tile/config.mk

TILE_SYNTH_SECTION     = Synthesis
TILE_FLOORPLAN_SECTION = Floorplan
TILE_PLACE_SECTION     = Placement
TILE_CTS_SECTION       = Clock
TILE_GRT_SECTION       = Route
TILE_ROUTE_SECTION     = Route
TILE_FINAL_SECTION     = Finish

$(TILE_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@set -e -o pipefail; \
	{ $(call tile_section,$(TILE_$(call tile_upper,$*)_SECTION)); \
	   sha256sum $(TILE_$(call tile_upper,$*)_INPUTS); \
	   yosys -V; openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: $* inputs changed"; fi

tile_upper = $(shell echo $(1) | tr a-z A-Z)

# ===========================================================================
# Stages
# ===========================================================================

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final FORCE
tile-synth:     $(TILE_BUILD)/synth.odb
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place:     $(TILE_BUILD)/place.odb
tile-cts:       $(TILE_BUILD)/cts.odb
tile-grt:       $(TILE_BUILD)/grt.odb
tile-route:     $(TILE_BUILD)/route.odb
tile-final:     $(TILE_BUILD)/final.gds

$(TILE_BUILD)/synth.odb: $(TILE_BUILD)/synth.hash
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TILE_RESULTS)/1_synth.odb $@

# The SDC is a floorplan input: refresh the copy that synthesis left.
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.hash $(TILE_BUILD)/synth.odb
	cp constraints/tile.sdc $(TILE_RESULTS)/1_synth.sdc
	$(TILE_ORFS) do-floorplan
	cp $(TILE_RESULTS)/pin_order.txt runs/tile/pin_order.txt
	cp $(TILE_RESULTS)/2_floorplan.odb $@

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.hash $(TILE_BUILD)/floorplan.odb
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.odb $@

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.hash $(TILE_BUILD)/place.odb
	$(TILE_ORFS) do-cts
	cp $(TILE_RESULTS)/4_cts.odb $@

# Global routing stops on overflow, and its hook stops on timing that is
# not nearly met, so detailed routing starts only from a usable route.
$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/grt.hash $(TILE_BUILD)/cts.odb
	$(TILE_ORFS) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.odb $@

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.hash $(TILE_BUILD)/grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $@

# 6_final.odb, 6_final.gds and 1_2_yosys.v are what sign-off reads.
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.hash $(TILE_BUILD)/route.odb
	$(TILE_ORFS) do-finish do-gds
	TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_IMAGE=runs/tile/final.png TILE_IMAGE_HEIGHT=1200 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/tile/image.tcl
	cp $(TILE_RESULTS)/6_final.gds $@

# ===========================================================================
# Placed views
# ===========================================================================

# Layout picture for runs/ and a trial global route for the congestion map
.PHONY: tile-views
tile-views: $(TILE_BUILD)/place.odb
	TILE_ODB=$< TILE_IMAGE=runs/tile/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/tile/image.tcl
	TILE_ODB=$< TILE_REPORT=$(abspath $(TILE_BUILD))/congestion.rpt \
	  openroad -no_init -threads 8 -exit flow/tile/congestion.tcl > $(TILE_BUILD)/congestion.log 2>&1
