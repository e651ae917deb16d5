# ===========================================================================
# flow_top.mk : top flow from RTL to detailed placement
# ===========================================================================

TOP_BUILD   := $(BUILD)/top
TOP_WORK    := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/top/base
TOP_CONFIG  := $(abspath flow/top/config.mk)

# Tile views of the hot-spot ECO's tile (mk/tile_views.mk); a different
# folder can be named for trials.
TOP_TILE_VIEWS ?= $(BUILD)/tile/eco_views
TOP_TILE_GDS   := $(abspath $(BUILD))/tile/orfs/results/asap7/tile/eco/6_final.gds

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN. The
# platform sets DONT_USE_CELLS itself, and only the command line wins.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One thread count, so that placement and repair repeat exactly. The flow
# runs in a serial make, as the tile's does (mk/flow_tile.mk).
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) \
           NUM_CORES=8 \
           TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
           TOP_TILE_GDS=$(TOP_TILE_GDS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

# ===========================================================================
# Stage inputs
# ===========================================================================

# Each stage hashes the content of its inputs and its own section of the
# configuration. A hash file is rewritten only when that content changes,
# so the stage and every later one rerun then, and never for a new date.
TOP_TILE_FILES = $(addprefix $(TOP_TILE_VIEWS)/,acq_tile.lef acq_tile_slow.lib acq_tile_fast.lib)

TOP_SYNTH_INPUTS     = rtl/acq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                       $(TOP_TILE_FILES)
TOP_FLOORPLAN_INPUTS = constraints/top_func.sdc /opt/signoff/sdc.tcl flow/top/tile_shape.tcl \
                       flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/macros.tcl \
                       flow/top/tapcell.tcl flow/top/pdn.tcl
TOP_PLACE_INPUTS     = flow/top/global_place.tcl flow/top/global_place_post.tcl flow/top/scan_stitch.tcl \
                       flow/top/resize.tcl flow/top/repair_setup.tcl flow/top/tile_cover.tcl flow/tile/wire_rc.tcl
TOP_CLOCK_INPUTS     = constraints/top_func.sdc flow/tile/wire_rc.tcl flow/top/clock_prepare.tcl \
                       flow/top/clock_tree.tcl flow/top/clock_balance.tcl flow/top/gate_push.tcl \
                       flow/top/tile_cover.tcl \
                       flow/top/hold_repair.tcl flow/top/clock_shift.tcl flow/top/critical_nets.tcl \
                       constraints/top_shift.sdc \
                       scripts/check_grid.tcl
TOP_ROUTE_INPUTS     = flow/top/global_route_prepare.tcl flow/top/global_route.tcl flow/top/route_overflow.tcl \
                       flow/top/route_gate.tcl flow/top/route_repair.tcl constraints/top_func.sdc \
                       flow/top/fill_prepare.tcl \
                       flow/top/tile_pin_tracks.tcl flow/top/tile_cover.tcl flow/top/spine_buffers.tcl \
                       flow/top/tile_shape.tcl flow/top/tile_keepout.tcl
TOP_ECO_INPUTS       = constraints/top_func.sdc flow/top/eco.tcl flow/top/tile_cover.tcl flow/tile/wire_rc.tcl \
                       flow/top/tile_keepout.tcl flow/top/tile_shape.tcl
TOP_ECO3_INPUTS      = constraints/top_func.sdc constraints/top_shift.sdc flow/top/eco_vt.tcl \
                       flow/top/eco_vt_clock.txt flow/top/tile_cover.tcl flow/tile/wire_rc.tcl
TOP_FINISH_INPUTS    = flow/top/final_prepare.tcl flow/top/final_report.tcl \
                       $(TOP_TILE_GDS)

top_section = awk -v want='$(1)' '/^\# =+ [A-Z]/ {section = $$NF} section == want || section == "Design"' flow/top/config.mk

$(TOP_BUILD)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Synthesis); sha256sum $(TOP_SYNTH_INPUTS); yosys -V; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: synthesis inputs changed"; fi

$(TOP_BUILD)/floorplan.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Floorplan); sha256sum $(TOP_FLOORPLAN_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: floorplan inputs changed"; fi

$(TOP_BUILD)/place.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Placement); sha256sum $(TOP_PLACE_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: placement inputs changed"; fi

$(TOP_BUILD)/cts.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Clock); sha256sum $(TOP_CLOCK_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: clock inputs changed"; fi

$(TOP_BUILD)/grt.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Route); sha256sum $(TOP_ROUTE_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: route inputs changed"; fi

$(TOP_BUILD)/route.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Routing); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: detailed route inputs changed"; fi

$(TOP_BUILD)/eco.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Eco); sha256sum $(TOP_ECO_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: ECO inputs changed"; fi

$(TOP_BUILD)/eco3.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Eco3); sha256sum $(TOP_ECO3_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: third ECO inputs changed"; fi

$(TOP_BUILD)/final.hash: FORCE
	@mkdir -p $(@D)
	@{ $(call top_section,Finish); sha256sum $(TOP_FINISH_INPUTS); openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: finish inputs changed"; fi

# ===========================================================================
# Stages
# ===========================================================================

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final FORCE
top-synth:     $(TOP_BUILD)/synth.odb $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place:     $(TOP_BUILD)/place.odb
top-cts:       $(TOP_BUILD)/cts.odb
top-grt:       $(TOP_BUILD)/grt.odb
top-route:     $(TOP_BUILD)/route.odb
top-final:     $(TOP_BUILD)/final.gds

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_synth.odb $@

# The synthesized netlist, for the constraint checks before placement
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# The SDC is a floorplan input: refresh the copy that synthesis left.
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash $(TOP_BUILD)/synth.odb
	cp constraints/top_func.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash $(TOP_BUILD)/floorplan.odb
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# After the tree stage, hold is repaired once more in sessions of one corner
# each (flow/top/hold_repair.tcl) with the flow's hold margin: slow then
# fast in mode func, then the same in mode shift.
TOP_HOLD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
           TOP_SDC=$(abspath constraints/top_func.sdc) \
           TOP_DONT_USE='$(TOP_DONT_USE)' \
           TOP_HOLD_MARGIN=$$(awk '$$2 == "HOLD_SLACK_MARGIN" {print $$4}' flow/top/config.mk)

# The tree is balanced and setup repaired in a session of the slow corner
# alone (flow/top/clock_balance.tcl), the test clock inputs are delayed to
# the core tree in mode shift (flow/top/clock_shift.tcl), and then hold is
# repaired.
top_setting = $$(awk '$$2 == "$(1)" {print $$4}' flow/top/config.mk)
TOP_BALANCE = $(TOP_HOLD) \
              TOP_SETUP_MARGIN=$(call top_setting,SETUP_SLACK_MARGIN) \
              TOP_LAST_MILE_LATE=$(call top_setting,TOP_LAST_MILE_LATE) \
              TOP_GATE_SUBTREE_MAX=$(call top_setting,TOP_GATE_SUBTREE_MAX)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash $(TOP_BUILD)/place.odb
	$(TOP_ORFS) do-cts
	$(TOP_BALANCE) TOP_ODB_IN=$(TOP_RESULTS)/4_cts.odb TOP_ODB_OUT=$(TOP_RESULTS)/4_2_balance.odb \
	  openroad -no_init -threads 8 -exit flow/top/clock_balance.tcl > $(TOP_BUILD)/balance.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/balance.log; exit 1; }
	@grep '^clock_balance:' $(TOP_BUILD)/balance.log
	$(TOP_HOLD) TOP_SHIFT_SDC=$(abspath constraints/top_shift.sdc) \
	  TOP_ODB_IN=$(TOP_RESULTS)/4_2_balance.odb TOP_ODB_OUT=$(TOP_RESULTS)/4_2_shift.odb \
	  openroad -no_init -threads 8 -exit flow/top/clock_shift.tcl > $(TOP_BUILD)/shift.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/shift.log; exit 1; }
	@grep '^clock_shift:' $(TOP_BUILD)/shift.log
	$(TOP_HOLD) TOP_HOLD_CORNER=SS TOP_ODB_IN=$(TOP_RESULTS)/4_2_shift.odb TOP_ODB_OUT=$(TOP_RESULTS)/4_3_hold_ss.odb \
	  openroad -no_init -threads 8 -exit flow/top/hold_repair.tcl > $(TOP_BUILD)/hold_ss.log 2>&1
	$(TOP_HOLD) TOP_HOLD_CORNER=FF TOP_ODB_IN=$(TOP_RESULTS)/4_3_hold_ss.odb TOP_ODB_OUT=$(TOP_RESULTS)/4_4_hold_ff.odb \
	  openroad -no_init -threads 8 -exit flow/top/hold_repair.tcl > $(TOP_BUILD)/hold_ff.log 2>&1
	$(TOP_HOLD) TOP_ODB_IN=$(TOP_RESULTS)/4_4_hold_ff.odb TOP_PROTECT_NETS=$(abspath $(TOP_BUILD))/protect_nets.txt \
	  TOP_PROTECT_SLACK=$(call top_setting,TOP_PROTECT_SLACK) \
	  openroad -no_init -threads 8 -exit flow/top/critical_nets.tcl > $(TOP_BUILD)/critical_nets.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/critical_nets.log; exit 1; }
	@grep '^critical_nets:' $(TOP_BUILD)/critical_nets.log
	$(TOP_HOLD) TOP_SDC=$(abspath constraints/top_shift.sdc) TOP_HOLD_CORNER=SS \
	  TOP_HOLD_PROTECT=$(abspath $(TOP_BUILD))/protect_nets.txt \
	  TOP_ODB_IN=$(TOP_RESULTS)/4_4_hold_ff.odb TOP_ODB_OUT=$(TOP_RESULTS)/4_5_shift_hold_ss.odb \
	  openroad -no_init -threads 8 -exit flow/top/hold_repair.tcl > $(TOP_BUILD)/shift_hold_ss.log 2>&1
	$(TOP_HOLD) TOP_SDC=$(abspath constraints/top_shift.sdc) TOP_HOLD_CORNER=FF \
	  TOP_HOLD_PROTECT=$(abspath $(TOP_BUILD))/protect_nets.txt \
	  TOP_ODB_IN=$(TOP_RESULTS)/4_5_shift_hold_ss.odb TOP_ODB_OUT=$(TOP_RESULTS)/4_cts.odb \
	  openroad -no_init -threads 8 -exit flow/top/hold_repair.tcl > $(TOP_BUILD)/shift_hold_ff.log 2>&1
	@grep '^hold_repair:' $(addprefix $(TOP_BUILD)/,hold_ss.log hold_ff.log shift_hold_ss.log shift_hold_ff.log)
	CHECK_ODB=$(TOP_RESULTS)/4_cts.odb openroad -no_init -threads 8 -exit scripts/check_grid.tcl \
	  > $(TOP_BUILD)/check_grid.log 2>&1 || { grep '^check_grid' $(TOP_BUILD)/check_grid.log; exit 1; }
	@grep '^check_grid' $(TOP_BUILD)/check_grid.log
	cp $(TOP_RESULTS)/4_cts.odb $@

# The global route's hook stops on overflow above a bound. The route is
# then repaired in sessions of one corner each (setup at SS, hold at FF,
# flow/top/route_repair.tcl), and the gate's sessions stop on timing below
# the floors of flow/top/config.mk, so detailed routing starts only from a
# usable route.
TOP_GATE = $(TOP_HOLD) TOP_ODB_IN=$(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE_REPAIR = $(TOP_HOLD) TOP_SETUP_MARGIN=$(call top_setting,TOP_GRT_SETUP_MARGIN)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.hash $(TOP_BUILD)/cts.odb
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_route.odb
	$(TOP_ROUTE_REPAIR) TOP_REPAIR_CORNER=SS TOP_ODB_IN=$(TOP_RESULTS)/5_1_grt_route.odb \
	  TOP_ODB_OUT=$(TOP_RESULTS)/5_1_grt_ss.odb \
	  openroad -no_init -threads 8 -exit flow/top/route_repair.tcl > $(TOP_BUILD)/route_repair_ss.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/route_repair_ss.log; exit 1; }
	$(TOP_ROUTE_REPAIR) TOP_REPAIR_CORNER=FF TOP_ODB_IN=$(TOP_RESULTS)/5_1_grt_ss.odb \
	  TOP_ODB_OUT=$(TOP_RESULTS)/5_1_grt.odb \
	  openroad -no_init -threads 8 -exit flow/top/route_repair.tcl > $(TOP_BUILD)/route_repair_ff.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/route_repair_ff.log; exit 1; }
	@grep -h '^route_repair:' $(TOP_BUILD)/route_repair_ss.log $(TOP_BUILD)/route_repair_ff.log
	$(TOP_GATE) TOP_GATE_CORNER=SS TOP_GATE_FLOOR=$(call top_setting,TOP_GRT_SETUP_FLOOR) \
	  openroad -no_init -threads 8 -exit flow/top/route_gate.tcl > $(TOP_BUILD)/gate_ss.log 2>&1 \
	  || { grep -h '^route_gate\|Error' $(TOP_BUILD)/gate_ss.log; exit 1; }
	$(TOP_GATE) TOP_GATE_CORNER=FF TOP_GATE_FLOOR=$(call top_setting,TOP_GRT_HOLD_FLOOR) \
	  openroad -no_init -threads 8 -exit flow/top/route_gate.tcl > $(TOP_BUILD)/gate_ff.log 2>&1 \
	  || { grep -h '^route_gate\|Error' $(TOP_BUILD)/gate_ff.log; exit 1; }
	@grep -h '^route_gate' $(TOP_BUILD)/gate_ss.log $(TOP_BUILD)/gate_ff.log
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# Detailed routing runs on 12 threads, its own fixed count.
$(TOP_BUILD)/droute.odb: $(TOP_BUILD)/route.hash $(TOP_BUILD)/grt.odb
	$(TOP_ORFS) NUM_CORES=12 do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@

# The timing ECO on the routed wires (flow/top/eco.tcl): four timing
# sessions of one corner each (SS, FF, SS, FF), then the whole top routed
# again on 12 threads (the detailed router did not route the touched nets
# alone on the routed database), its layers assigned by resistance as in
# the route stage, and setup at SS read on the new wires. Its database
# replaces the detailed route's before fill.
TOP_ECO = $(TOP_HOLD) TOP_ECO_NETS=$(abspath $(TOP_BUILD))/eco_nets.txt \
          TOP_ECO_GRT_ITERATIONS=$$(awk '$$2 == "TOP_ECO_GRT_ITERATIONS" {print $$4}' flow/top/config.mk) \
          TOP_ECO_ROUTE_ITERATIONS=$$(awk '$$2 == "TOP_ECO_ROUTE_ITERATIONS" {print $$4}' flow/top/config.mk) \
          TOP_ECO_SLEW_MARGIN=$$(awk '$$2 == "TOP_ECO_SLEW_MARGIN" {print $$4}' flow/top/config.mk) \
          TOP_ECO_SETUP_MARGIN=$(call top_setting,TOP_ECO_SETUP_MARGIN) \
          TOP_ECO_DRC=$(abspath $(TOP_BUILD))/eco_drc.rpt
TOP_ECO_STEPS = SS1 FF1 SS2 FF2

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash $(TOP_BUILD)/droute.odb
	rm -f $(TOP_BUILD)/eco_nets.txt
	input=$(abspath $(TOP_BUILD))/droute.odb; \
	for step in $(TOP_ECO_STEPS); do \
	  $(TOP_ECO) TOP_ECO_STEP=$$step TOP_ECO_IN=$$input TOP_ECO_OUT=$(abspath $(TOP_BUILD))/eco_$$step.odb \
	    openroad -no_init -threads 8 -exit flow/top/eco.tcl > $(TOP_BUILD)/eco_$$step.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/eco_$$step.log; exit 1; }; \
	  input=$(abspath $(TOP_BUILD))/eco_$$step.odb; \
	done; \
	$(TOP_ECO) TOP_ECO_STEP=ROUTE TOP_ECO_IN=$$input TOP_ECO_OUT=$(abspath $@) \
	  openroad -no_init -threads 12 -exit flow/top/eco.tcl > $(TOP_BUILD)/eco_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_route.log; exit 1; }
	@grep -h '^eco:' $(addprefix $(TOP_BUILD)/eco_,$(addsuffix .log,$(TOP_ECO_STEPS) route))

# The threshold round (flow/top/eco_vt.tcl, stage eco3) swaps threshold flavours only, in
# sessions of one corner and mode, and writes the swaps into the first
# round's route without routing again. Its first step swaps the clock
# buffers that flow/top/eco_vt_clock.txt lists.
TOP_ECO3 = $(TOP_HOLD) TOP_SHIFT_SDC=$(abspath constraints/top_shift.sdc) \
           TOP_VT_DIR=$(abspath $(TOP_BUILD))/eco3 TOP_VT_CLOCK_LIST=$(abspath flow/top/eco_vt_clock.txt) \
           $(foreach name,TOP_VT_SETUP_TARGET TOP_VT_HOLD_TARGET TOP_VT_HOLD_GUARD TOP_VT_SETUP_GUARD \
             TOP_VT_SLEW_GUARD TOP_VT_SLEW_LIMIT,$(name)=$(call top_setting,$(name)))
TOP_ECO3_STEPS = CLOCK HOLD_FUNC HOLD_SHIFT SETUP HOLD SHIFT RESTORE HOLD2 SHIFT2 RESTORE2 \
                 CHECK_SS CHECK_TT CHECK_FF CHECK_SHIFT_SS CHECK_SHIFT_TT CHECK_SHIFT_FF

$(TOP_BUILD)/eco3.odb: $(TOP_BUILD)/eco3.hash $(TOP_BUILD)/eco.odb
	rm -rf $(TOP_BUILD)/eco3
	mkdir -p $(TOP_BUILD)/eco3
	for step in $(TOP_ECO3_STEPS) APPLY; do \
	  $(TOP_ECO3) TOP_VT_STEP=$$step TOP_ECO_IN=$(abspath $(TOP_BUILD))/eco.odb TOP_ECO_OUT=$(abspath $@) \
	    openroad -no_init -threads 4 -exit flow/top/eco_vt.tcl > $(TOP_BUILD)/eco3/$$step.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/eco3/$$step.log; exit 1; }; \
	done
	@grep -h '^eco_vt' $(addprefix $(TOP_BUILD)/eco3/,$(addsuffix .log,$(TOP_ECO3_STEPS) APPLY))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/eco3.odb
	cp $(TOP_BUILD)/eco3.odb $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# 6_final.odb and 6_final.gds are what sign-off reads, with the netlist
# of synthesis.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.hash $(TOP_BUILD)/route.odb
	$(TOP_ORFS) do-finish do-gds
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=runs/top/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl
	cp $(TOP_RESULTS)/6_final.gds $@

# ===========================================================================
# Placed views
# ===========================================================================

# Layout picture and congestion map for runs/, and the spine's track use
# over each arm from a trial global route
.PHONY: top-views
top-views: $(TOP_BUILD)/place.odb
	@mkdir -p runs/top
	TOP_ODB=$< TOP_IMAGE=runs/top/place.png TOP_CONGESTION_IMAGE=runs/top/congestion.png \
	  TOP_REPORT_DIR=$(abspath $(TOP_BUILD)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 8 -exit flow/top/views.tcl > $(TOP_BUILD)/views.log 2>&1
	@cat $(TOP_BUILD)/spine.txt
