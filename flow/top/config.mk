# ===========================================================================
# config.mk : ORFS settings of the acquisition engine top
# ===========================================================================

# Stage sections are ruled '# === Stage' lines; the stage hashes in
# mk/flow_top.mk read each section on its own.

TOP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_DIR)/../..)

# ========================================================== Design

export PLATFORM        = asap7
export DESIGN_NAME     = acq_top
export DESIGN_NICKNAME = top

# The tile and the window banks are macros here; their RTL is not read.
TOP_RTL ?= $(TOP_ROOT)/rtl/acq_pkg.sv \
           $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
           $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(TOP_ROOT)/constraints/top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Hardened tile views: LEF and one Liberty file per corner, of the hot-spot
# ECO's tile (mk/tile_views.mk), and its GDS.
TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/tile/eco_views
TOP_TILE_GDS   ?= $(TOP_ROOT)/build/tile/orfs/results/asap7/tile/eco/6_final.gds
TOP_BANK_LEF   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_BANK_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(TOP_BANK_LEF) $(TOP_TILE_VIEWS)/acq_tile.lef
export ADDITIONAL_LIBS = $(TOP_BANK_LIB) $(TOP_TILE_VIEWS)/acq_tile_slow.lib

# Both corners for every OpenROAD stage; synthesis maps at the slow one.
# The banks have a single view, used at both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_LIB) $(TOP_TILE_VIEWS)/acq_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_LIB) $(TOP_TILE_VIEWS)/acq_tile_fast.lib

# ========================================================== Synthesis

# The first Vt gives the flops, clock buffers, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT

# Module names survive into the netlist, so floorplan and scan scripts can
# find each unit by its instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.9

# ABC maps the adders itself; the stock map (FAx1, HAxp5) is slow here.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ========================================================== Floorplan

# Two rows of four tiles around a 12 um spine, a 12 um channel west of
# column 0 and east of every column. The die's height follows the tile's
# abstract. Rows cover the whole die; the tile boxes and the banks cut them.
TOP_TILE_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(TOP_TILE_VIEWS)/acq_tile.lef)
TOP_DIE_HEIGHT  := $(shell awk 'BEGIN {print 2 * $(TOP_TILE_HEIGHT) + 12}')
export DIE_AREA  = 0 0 412 $(TOP_DIE_HEIGHT)
export CORE_AREA = 0 0 412 $(TOP_DIE_HEIGHT)

export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL         = $(TOP_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ========================================================== Placement

export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1

# Ports are buffered in the global placement hook, which also clears the
# synthesis buffers, so the stock step does neither; the placement itself
# stays timing driven.
export GPL_TIMING_DRIVEN     = 0
export DONT_BUFFER_PORTS     = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven

export PRE_GLOBAL_PLACE_TCL  = $(TOP_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_post.tcl

export PRE_RESIZE_TCL  = $(TOP_DIR)/resize.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/repair_setup.tcl

# Cells that global placement leaves over a tile's L lie up to about
# 45 um from the nearest row (the limit is in micrometres).
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
export PRE_DETAIL_PLACE_TCL  = $(TOP_DIR)/tile_cover.tcl

# ========================================================== Clock

# Every stage after placement estimates clock wires as M5, as the tile does.
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/tile/wire_rc.tcl

export PRE_CTS_TCL          = $(TOP_DIR)/clock_prepare.tcl
# The tree is built without the tiles' insertion from their Liberty views.
# With it, the builder put a delay chain ahead of the register tree, and the
# top's registers came about 400 ps after the tile pins at every derate of
# that chain tried (top-cts-3 to top-cts-10). Without it, setup and hold
# after repair are 435 and 925 ps better than at the last derate
# (top-cts-11). The clock gates hang on the register tree's leaves, and
# their registers come up to 400 ps after their free neighbours (review row
# C4). -balance_levels widened the spread of core_clk's registers at SS
# from 350-750 ps to 327-874 ps (top-cts-17) and is not used. CTS_ARGS
# replaces every tree setting, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -distance_between_buffers 40 -sink_clustering_size 20 \
                  -sink_clustering_max_diameter 25 -no_insertion_delay

export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(TOP_ROOT)/constraints/top_func.sdc
export POST_CTS_TCL           = $(TOP_DIR)/clock_tree.tcl

export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15

# The balance after the tree (flow/top/clock_balance.tcl) feeds every leaf
# buffer of core_clk whose clock comes later than TOP_LAST_MILE_LATE at SS
# from the tree's first level. A tile's registers count from its pin by its
# slow view's latest clock tree path with the 5% derate.
export TOP_LAST_MILE_LATE = 520

# A clock gate whose subtree, from its clock pin to the latest register
# behind it, is longer than this (ps at SS) is moved down to its leaf nets
# (flow/top/gate_push.tcl) before the balance.
export TOP_GATE_SUBTREE_MAX = 120

# The hold sessions of mode shift keep off every net of a path of mode func
# with less setup slack at SS than this (ps). Without it their buffers
# added up to 100 ps to det_ready's path, and setup at SS went from -5.9
# to -40.9 ps.
export TOP_PROTECT_SLACK = 120

# ========================================================== Route

export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_prepare.tcl

# The route hook stops the flow above TOP_GRT_OVERFLOW_MAX overflow units.
# A net whose pins stand low in two cavities or channels of one tile row
# can only go round through the spine, 140 um longer than across the arm
# between them; the router's maze search reaches that detour only after
# several rounds of widening. On the tree stage of top-cts-53, ten rounds
# left 268 units on three such nets (top-grt-29) and twelve left none
# (top-grt-30), so the stage allows the platform's thirty.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 \
                               -allow_congestion -verbose

# The stage's own repair is left out. It runs in a session of both corners,
# whose fast-corner hold of the divided and forwarded clocks reads up to
# 352 ps too low (runs/top/clock.rst, section 5), and it spent its buffers
# there. The route is repaired instead in sessions of one corner each
# after the stage (flow/top/route_repair.tcl), setup to this margin (ps),
# hold to the flow's hold margin. Detailed routing takes some slack from
# the global route's estimate, which the margin keeps.
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_GRT_SETUP_MARGIN    = 10

# The kit has no diode cell, so antenna repair at global route finds nothing
# to insert. After a route with overflow it also drops the routes, and the
# stage's parasitics estimate then stops (EST-0005, top-grt-4 and -5).
export SKIP_ANTENNA_REPAIR = 1

# The router's layer assignment weighs no resistance. On the ninth pass's
# tree (top-grt-35) the three long-wire nets of the drop crossing, about
# 200 um each, ran mostly on M2 and M3 (46 and 36 ohm/um) against the
# placement estimate of 32 ohm/um, and the crossing took 870 ps on the
# route against 580 ps at placement. The resistance-aware assignment takes
# the nets of the worst slack to the upper layers; the repair sessions'
# incremental routes use it too (flow/top/route_repair.tcl).
export ENABLE_RESISTANCE_AWARE = 1

# A buffer off the spine moves into it when that shortens its nets by more
# than this (um), by the estimate of flow/top/spine_buffers.tcl.
export TOP_SPINE_GAIN = 20
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl

# Detailed routing starts only from a route without overflow, since what
# the router leaves it must clear by detours that no timing gate has read.
# The seventh pass left 152 units on one clock net (top-grt-20).
export TOP_GRT_OVERFLOW_MAX = 0

# Floors of the gate to detailed routing, read with the global route's
# parasitics in a session of one corner each (flow/top/route_gate.tcl).
# On the seventh pass the ECO rounds on the routed wires took setup at SS
# from -117.5 ps to -50.6 ps and hold at FF from -32.0 ps to +15.0 ps
# (top-grt-20, top-final-8). A route below these floors cannot close by
# those rounds alone, so the flow stops there.
export TOP_GRT_SETUP_FLOOR = -60
export TOP_GRT_HOLD_FLOOR  = -40

export PRE_FILLCELL_TCL = $(TOP_DIR)/fill_prepare.tcl

# ========================================================== Routing

# The first pass stops detailed routing after six iterations and lists the
# violations left. At 8 threads the first iteration left 42,793 violations
# after 14 minutes and the second 31,844 after 20 more (top-route-1).
export DETAILED_ROUTE_END_ITERATION = 6

# ========================================================== Eco

# After detailed routing, slew, setup and hold are repaired once on the
# routed wires, one corner a session, and the top is routed again with the
# new cells (flow/top/eco.tcl). That route is the layout's, and the
# threshold round after it changes no wire. Its detailed route may take
# this many iterations. With sixteen, the ninth pass's second round
# stopped at 34 markers, five of them shorts at the west end of column 1's
# south pin edge (top-eco-27), which the keep-out of
# flow/top/tile_keepout.tcl now clears; the count fell to the end in every
# earlier round, so the route has room to finish.
export TOP_ECO_ROUTE_ITERATIONS = 24

# The ECO's global route takes the route stage's thirty congestion rounds
# and stops, as that stage's gate does, on any overflow left. With ten
# rounds and the overflow allowed, the second round's route of the eighth
# pass left 540 units (GRT-0096), and the detailed router then took five
# cavity-to-channel nets straight across the tiles of columns 1 and 2 on
# M6, over the tiles' obstructions and supply pins: 97 of its 115
# violations, and the sign-off LVS short between VDD, VSS, net4472 and
# net4488 (top-signoff-9).
export TOP_ECO_GRT_ITERATIONS = 30

# The ECO's slew and load repair aims this many percent under each limit.
# The round routes the whole top again after its repair, and the eighth
# pass's second round left 89 pins over their slew limits at SS
# (top-signoff-10), 22 of them in column 1's reduction at up to 335.7 ps
# against 320 ps, a drift of about 5% from the repair's wires to the
# route's. A margin of twice that keeps such pins under the limit after
# the route.
export TOP_ECO_SLEW_MARGIN = 10

# The ECO's setup repair aims this many ps over zero, the flow's setup
# margin (SETUP_SLACK_MARGIN), for what the route after it moves. The
# route now assigns layers by resistance as the route stage does; the
# ninth pass's first round, without that, read 0.0 ps before its route and
# -98.9 ps after it (top-eco-26, top-eco-27).
export TOP_ECO_SETUP_MARGIN = 20

# ========================================================== Eco3

# The threshold round after the ECO's route (flow/top/eco_vt.tcl). Setup
# and hold paths are both repaired to 10 ps, since sign-off read setup at
# SS 5.5 ps worse and hold at FF 5.1 ps worse than the round's own
# extraction (top-eco-22, top-signoff-12). A cell is sped up only
# with 20 ps of hold left at FF in both modes, and slowed only with 25 ps
# of setup left at SS and an edge under 250 ps there. The slew limit is
# the specification's. The clock buffers that the round swaps first are
# listed, with their reason, in flow/top/eco_vt_clock.txt.
export TOP_VT_SETUP_TARGET = 10
export TOP_VT_HOLD_TARGET  = 10
export TOP_VT_HOLD_GUARD   = 20
export TOP_VT_SETUP_GUARD  = 25
export TOP_VT_SLEW_GUARD   = 250
export TOP_VT_SLEW_LIMIT   = 320

# ========================================================== Finish

# The routed tile goes into the top's GDS. The kit has no layout for the
# banks, which stay empty cells there (the platform allows fakeram.*).
export ADDITIONAL_GDS = $(TOP_TILE_GDS)

# The stock drop analysis of the final report stops on end caps and filler
# cells without a supply path, in the row segments between the west edge of
# cavity 0 and its bank (PSM-0069, top-final-1). Sign-off analyses the drop
# from the bumps and checks the grid's connections, so the stock analysis is
# left out and the defect is listed.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

export PRE_FINAL_REPORT_TCL  = $(TOP_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
