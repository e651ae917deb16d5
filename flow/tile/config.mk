# ===========================================================================
# config.mk : ORFS settings of the correlator tile
# ===========================================================================

# Each stage's settings stand under their own ruled title, because the
# stage hashes in mk/flow_tile.mk read each section separately.

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_DIR)/../..)

# ========================================================== Design

export PLATFORM        = asap7
export DESIGN_NAME     = acq_tile
export DESIGN_NICKNAME = tile

TILE_RTL ?= $(TILE_ROOT)/rtl/acq_pkg.sv \
            $(TILE_ROOT)/rtl/lib/clock_gate.sv \
            $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv))
export VERILOG_FILES      = $(TILE_RTL)
export SDC_FILE           = $(TILE_ROOT)/constraints/tile.sdc
export SYNTH_HDL_FRONTEND = slang

# Both corners for every OpenROAD stage; synthesis maps at the slow one.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ========================================================== Synthesis

# The first Vt gives the flops, clock buffers, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.9

# The stock adder map (FAx1, HAxp5) leaves the accumulators and squarers
# slow at this size; ABC then maps the adders itself.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ========================================================== Floorplan

# L outline: 88 x 144 um box with a 36 x 65 um notch at the north-east
# corner. The core lies about 1 um inside every edge, on the row grid.
export DIE_AREA  = 0 0 88 0 88 79 52 79 52 144 0 144
export CORE_AREA = 1.08 1.08 86.94 1.08 86.94 78.03 50.922 78.03 50.922 142.83 1.08 142.83

# The top's columns repeat at this pitch (um), which sets the pin shapes.
export TILE_COLUMN_PITCH = 100

export FOOTPRINT_TCL     = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export TAPCELL_TCL       = $(TILE_DIR)/tapcell.tcl
export PDN_TCL           = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL      = $(TILE_DIR)/check_floorplan.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ========================================================== Placement

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(TILE_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/check_place.tcl

# ========================================================== Clock

# Every stage after placement estimates clock wires as M5.
export LAYER_PARASITICS_FILE = $(TILE_DIR)/wire_rc.tcl

# Tree buffers stay 8 um clear of the notch's inner corner, a hot spot.
export PRE_CTS_TCL        = $(TILE_DIR)/clock_keepout.tcl
export TILE_CLOCK_KEEPOUT = 8

export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_BUF_DISTANCE     = 20
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 25

# The port budgets follow the tree, so timing is repaired in the hook after
# the SDC is read again. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC               = $(TILE_ROOT)/constraints/tile.sdc
export POST_CTS_TCL           = $(TILE_DIR)/clock_tree.tcl

# Setup keeps margin for the change from estimated to extracted wires. Hold
# keeps margin for flat timing at the top, where the tile's hold reads a few
# ps worse than alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# ========================================================== Route

# Margins of the repair at global route: slew in percent below the Liberty
# limit, setup and hold in ps.
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_DIR)/global_route_prepare.tcl
export TILE_GRT_SLEW_MARGIN  = 20
export TILE_GRT_SETUP_MARGIN = 30
export TILE_GRT_HOLD_MARGIN  = 16

# Global routing stops on overflow. Its hook stops the flow when setup at
# the slow corner or hold at the fast one is below these floors (ps).
export POST_GLOBAL_ROUTE_TCL = $(TILE_DIR)/global_route.tcl
export TILE_GRT_SETUP_FLOOR  = -15
export TILE_GRT_HOLD_FLOOR   = 0

# ========================================================== Finish

export PRE_FINAL_REPORT_TCL  = $(TILE_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TILE_DIR)/final_report.tcl
