# ===========================================================================
# eco.mk : hot-spot ECO on a copy of the routed tile
# ===========================================================================

# The ECO is the tile's flow variant "eco" in the tile's own work folder,
# run in a serial make as the tile's flow is (mk/flow_tile.mk).
# It starts from a copy of the frozen 6_final.odb, which the tile's flow
# keeps rebuilding unchanged, and ends with the variant's own 6_final views.
ECO_WORK     = $(abspath $(BUILD))/tile/orfs
ECO_FROZEN   = $(ECO_WORK)/results/asap7/tile/base
ECO_RESULTS  = $(ECO_WORK)/results/asap7/tile/eco
ECO_THREADS ?= 4

# The drop map that the ECO reads is the frozen tile's sign-off run.
ECO_MAP ?= $(abspath $(BUILD))/tile/signoff/ir

# Pins above this fraction of the worst drop are hot. Clock drivers closer
# than ECO_CLUSTER_UM form a cluster, and ECO_CORNER_UM is the reach of the
# notch's inner corner, as in the tree's own report.
ECO_HOT_FRACTION ?= 0.75
ECO_CLUSTER_UM   ?= 2.0
ECO_CORNER_UM    ?= 15.0

# Clock drivers of the hot clusters are spread, and their nets routed
# again. ECO_MOVE_CLOCK=0 leaves them in place and needs no route.
ECO_MOVE_CLOCK ?= 1

# Repair margins in ps, against the ECO's own extraction. The repair mends
# only what fails, because each new cell needs a detailed route.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 0

ECO_ORFS = ECO_MAP=$(ECO_MAP) ECO_SUPPLY=$(IR_SUPPLY) ECO_HOT_FRACTION=$(ECO_HOT_FRACTION) \
           ECO_CLUSTER_UM=$(ECO_CLUSTER_UM) ECO_CORNER_UM=$(ECO_CORNER_UM) ECO_MOVE_CLOCK=$(ECO_MOVE_CLOCK) \
           ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
           $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
           WORK_HOME=$(ECO_WORK) \
           FLOW_VARIANT=eco \
           NUM_CORES=$(ECO_THREADS) \
           DONT_USE_CELLS='$(TILE_DONT_USE)'

ECO_INPUTS = eco/tile/eco.tcl flow/tile/clock_report.tcl flow/tile/report.tcl constraints/tile.sdc \
             flow/tile/config.mk mk/eco.mk

.PHONY: tile-eco tile-eco-edit tile-eco-repair tile-eco-final

# ===========================================================================
# Stages
# ===========================================================================

$(BUILD)/tile/eco.hash: FORCE
	@mkdir -p $(@D)
	@set -e -o pipefail; \
	{ sha256sum $(ECO_INPUTS) $(ECO_FROZEN)/6_final.odb $(ECO_MAP)/VDD.voltage.csv $(ECO_MAP)/VSS.voltage.csv; \
	  echo $(ECO_HOT_FRACTION) $(ECO_CLUSTER_UM) $(ECO_CORNER_UM) $(ECO_MOVE_CLOCK) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN); \
	  openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: ECO inputs changed"; fi

# One OpenROAD session for each step. The flow's run target hides the
# session's exit status, so each step is judged by the file it writes.
# The router can stop on DRT-1231 at a pin whose net the ECO never touched.
# The step is then run again with that net's wires destroyed as well, up to
# ECO_ROUTE_ROUNDS sessions, and each stopped session's log is kept.
ECO_ROUTE_ROUNDS ?= 4

eco_step = : > $(ECO_RESULTS)/eco_$(1)_reroute.txt; \
           for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
             rm -f $(ECO_RESULTS)/$(3); \
             ECO_STEP=$(1) ECO_IN=$(ECO_RESULTS)/$(2) ECO_OUT=$(ECO_RESULTS)/$(3) TILE_SDC=$(abspath constraints/tile.sdc) \
             ECO_REROUTE=$(ECO_RESULTS)/eco_$(1)_reroute.txt \
             $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/tile/eco.tcl) RUN_LOG_NAME_STEM=eco_$(1) > /dev/null; \
             log=$(ECO_WORK)/logs/asap7/tile/eco/eco_$(1).log; \
             grep '^eco:' $$log; \
             test -s $(ECO_RESULTS)/$(3) && break; \
             cp $$log $(ECO_WORK)/logs/asap7/tile/eco/eco_$(1)_$$round.log; \
             pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
             if [ -z "$$pin" ] || grep -qxF "$$pin" $(ECO_RESULTS)/eco_$(1)_reroute.txt; then break; fi; \
             echo "eco: round $$round stopped on DRT-1231 at $$pin, whose net is routed again"; \
             echo "$$pin" >> $(ECO_RESULTS)/eco_$(1)_reroute.txt; \
           done; \
           test -s $(ECO_RESULTS)/$(3) || { tail -20 $(ECO_WORK)/logs/asap7/tile/eco/eco_$(1).log; exit 1; }

$(BUILD)/tile/eco_edit.odb: $(BUILD)/tile/eco.hash
	rm -rf $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/tile/eco $(ECO_WORK)/reports/asap7/tile/eco
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/tile/eco $(ECO_WORK)/reports/asap7/tile/eco
	cp $(ECO_FROZEN)/6_final.odb $(ECO_RESULTS)/0_frozen.odb
	@set -o pipefail; $(call eco_step,edit,0_frozen.odb,6_0_edit.odb)
	cp $(ECO_RESULTS)/6_0_edit.odb $@

$(BUILD)/tile/eco_repair.odb: $(BUILD)/tile/eco_edit.odb
	@set -o pipefail; $(call eco_step,repair,6_0_edit.odb,6_1_fill.odb)
	cp $(ECO_RESULTS)/6_1_fill.odb $@

# The flow's own final report and GDS, on the variant
$(BUILD)/tile/eco.gds: $(BUILD)/tile/eco_repair.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

tile-eco-edit:   $(BUILD)/tile/eco_edit.odb
tile-eco-repair: $(BUILD)/tile/eco_repair.odb
tile-eco:        $(BUILD)/tile/eco.gds

# ===========================================================================
# Sign-off
# ===========================================================================

TILE_ECO_SIGNOFF_OUT := $(BUILD)/tile/eco_signoff
TILE_ECO_LAYOUT       = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.gds) $(ECO_FROZEN)/6_final.odb \
                        $(ECO_FROZEN)/1_2_yosys.v

.PHONY: signoff-tile-eco
$(BUILD)/tile/eco_signoff.hash: FORCE
	@mkdir -p $(@D)
	@set -e -o pipefail; \
	{ sha256sum $(SIGNOFF_SOURCES) $(TILE_ECO_LAYOUT); signoff --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile ECO: sign-off inputs changed"; fi

$(BUILD)/tile/eco_signoff.done: $(BUILD)/tile/eco_signoff.hash
	rm -f $@
	signoff run signoff/tile_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TILE_ECO_SIGNOFF_OUT)
	cp $< $@

signoff-tile-eco: tile-eco
	$(MAKE) --no-print-directory $(BUILD)/tile/eco_signoff.done

# ===========================================================================
# Drop maps and hot spots
# ===========================================================================

# The same maps as ir-map-tile, of the frozen tile and of the ECO, from
# their sign-off runs' voltage files
ECO_SPOTS = $(PYTHON) eco/tile/hot_spots.py --supply $(IR_SUPPLY) --fraction $(ECO_HOT_FRACTION) \
            --corner-um $(ECO_CORNER_UM) --before $(BUILD)/tile/signoff --before-def $(ECO_FROZEN)/6_final.def

.PHONY: ir-map-tile-eco eco-hot-spots eco-hot-spots-negative
ir-map-tile-eco:
	$(call ir_map,--level tile --signoff $(BUILD)/tile/signoff --def $(ECO_FROZEN)/6_final.def \
	  --image runs/tile/eco_before,ir_map_tile_eco_before.rpt)
	$(call ir_map,--level tile --signoff $(TILE_ECO_SIGNOFF_OUT) --def $(ECO_RESULTS)/6_final.def \
	  --image runs/tile/eco_after,ir_map_tile_eco_after.rpt)

eco-hot-spots:
	@mkdir -p $(FINAL_BUILD); set -o pipefail; \
	$(ECO_SPOTS) --after $(TILE_ECO_SIGNOFF_OUT) --after-def $(ECO_RESULTS)/6_final.def \
	  | tee $(FINAL_BUILD)/eco_hot_spots.rpt

# A voltage file with one unreadable value must fail the table.
eco-hot-spots-negative:
	@mkdir -p $(FINAL_BUILD)/negative_eco/ir
	cp $(TILE_ECO_SIGNOFF_OUT)/ir/VDD.voltage.csv $(FINAL_BUILD)/negative_eco/ir/
	sed '1000s/,[^,]*$$/,nan-volts/' $(TILE_ECO_SIGNOFF_OUT)/ir/VSS.voltage.csv \
	  > $(FINAL_BUILD)/negative_eco/ir/VSS.voltage.csv
	@if $(ECO_SPOTS) --after $(FINAL_BUILD)/negative_eco --after-def $(ECO_RESULTS)/6_final.def \
	    > $(FINAL_BUILD)/negative_eco.log 2>&1; then \
	  echo "hot-spot table passed a corrupted voltage file"; exit 1; \
	else \
	  grep -h "^FAIL" $(FINAL_BUILD)/negative_eco.log; echo "negative run failed as it must"; \
	fi
