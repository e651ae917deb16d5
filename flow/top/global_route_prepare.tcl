# ===========================================================================
# global_route_prepare.tcl : tile cover, layer capacity and repair margins
# ===========================================================================

source [file join [file dirname [info script]] tile_cover.tcl]
source [file join [file dirname [info script]] tile_pin_tracks.tcl]

add_tile_pin_tracks

# Nothing of the top ends on M2 to M4 at a tile's pin edge (tile_keepout.tcl)
source [file join [file dirname [info script]] tile_keepout.tcl]
add_tile_keepout

# Long nets' buffers into the spine (spine_buffers.tcl)
source [file join [file dirname [info script]] spine_buffers.tcl]
top_spine_buffers

# The router writes its congestion report only while overflow remains, so a
# report from an earlier run would stand for this one. It goes first; the
# route hook then reads either the new report or the router's own table.
file delete -force $::global_route_congestion_report

# Over a tile's arm the spine is the top's only path east and west. Between
# 430 and 620 nets must pass each arm (nets with pins on both sides of the
# arm's middle, counted on the tree of top-cts-12), against 744 tracks on
# M2, M4 and M6 in the spine's 12 um. Any capacity adjustment above 0.17
# leaves fewer tracks than nets, and the router then takes the rest straight
# across the tiles, where the top has no horizontal layer: 14,577 overflow
# units at 0.25 after three congestion iterations. Without adjustment, ten
# iterations leave 266 units in 74 s. The top's cells fill its cavities to
# about a third, so pin access does not need the platform's reserve.
set_global_routing_layer_adjustment M2-M7 0.0

# With its own repair skipped and power recovery off, the stage changes no
# net between its last -start_incremental and -end_incremental. That empty
# incremental route stops on the overflow that the first route leaves
# (GRT-0116), and with -allow_congestion it drops the routes (EST-0005), so
# both calls are skipped here. The route hook judges the first route.
if {$::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0 \
    && [info commands ::stage_global_route] eq ""} {
  rename ::global_route ::stage_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 979 "Empty incremental route skipped: global_route $args"
      return
    }
    uplevel 1 [list ::stage_global_route {*}$args]
  }
}
