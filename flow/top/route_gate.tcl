# ===========================================================================
# route_gate.tcl : global route timing gate, one corner a session
# ===========================================================================

# The stage's own session loads both corners, in which the fast corner's
# hold takes the divided and forwarded clocks' latency near the slow
# corner's (runs/top/clock.rst, section 5). The gate to detailed routing
# therefore reads setup at SS and hold at FF each in a session of its own,
# on the global route's parasitics, as sign-off times them.
#
# Environment: TOP_GATE_CORNER (SS or FF), TOP_TILE_VIEWS, TOP_SDC,
# TOP_GATE_FLOOR (ps), TOP_ODB_IN, PLATFORM_DIR.

foreach name {TOP_GATE_CORNER TOP_TILE_VIEWS TOP_SDC TOP_GATE_FLOOR TOP_ODB_IN PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_gate.tcl: $name is not set"
  }
}
set corner $::env(TOP_GATE_CORNER)
switch -- $corner {
  SS {set tile_view slow; set check max}
  FF {set tile_view fast; set check min}
  default {error "route_gate.tcl: corner $corner is neither SS nor FF"}
}

# ===========================================================================
# One corner
# ===========================================================================

foreach vt {L R SL} {
  foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                   SEQ 220123 lib SIMPLE 211120 lib.gz} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.$suffix
    if {![file exists $file]} {
      error "route_gate.tcl: no $file"
    }
    read_liberty $file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_${tile_view}.lib

read_db $::env(TOP_ODB_IN)
source [file join [file dirname [info script]] .. tile wire_rc.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing

# ===========================================================================
# Gate
# ===========================================================================

set slack [format %.1f [sta::worst_slack -$check]]
set total [format %.1f [sta::total_negative_slack -$check]]
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0

if {$slack < $::env(TOP_GATE_FLOOR)} {
  error "route_gate: $corner $check slack $slack ps (TNS $total ps) is below the floor of $::env(TOP_GATE_FLOOR) ps"
}
puts "route_gate: $corner $check slack $slack ps (TNS $total ps), floor $::env(TOP_GATE_FLOOR) ps"
