# ===========================================================================
# hold_repair.tcl : hold repair after the tree, one corner a session
# ===========================================================================

# The flow's stages load the slow and the fast corner together. In such a
# session the fast corner's hold check takes the forwarded and divided
# clocks' latency near the slow corner's, so the AXI outputs miss hold by up
# to 352 ps that a session with the fast corner alone does not see
# (runs/top/clock.rst, section 5). The tree stage's hold repair then spends
# its buffers on them and stops with the true misses (scan inputs after
# gated neighbours, up to -388 ps at SS in the first pass) left open.
#
# This session loads one corner only, as sign-off times it, repairs hold
# there and writes the database back. At the slow corner the repair keeps
# setup at that corner; the fast corner's session follows it.
#
# Environment: TOP_HOLD_CORNER (SS or FF), TOP_TILE_VIEWS, TOP_SDC,
# TOP_DONT_USE, TOP_HOLD_MARGIN (ps), TOP_ODB_IN, TOP_ODB_OUT,
# PLATFORM_DIR.

foreach name {TOP_HOLD_CORNER TOP_TILE_VIEWS TOP_SDC TOP_DONT_USE TOP_HOLD_MARGIN
              TOP_ODB_IN TOP_ODB_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_repair.tcl: $name is not set"
  }
}
set corner $::env(TOP_HOLD_CORNER)
switch -- $corner {
  SS {set tile_view slow}
  FF {set tile_view fast}
  default {error "hold_repair.tcl: corner $corner is neither SS nor FF"}
}

# ===========================================================================
# One corner
# ===========================================================================

# The kit's libraries of the three Vt flavours at this corner, the files
# and releases that the platform lists (NLDM, standard cells only).
set libraries {}
foreach vt {L R SL} {
  foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                   SEQ 220123 lib SIMPLE 211120 lib.gz} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.$suffix
    if {![file exists $file]} {
      error "hold_repair.tcl: no $file"
    }
    lappend libraries $file
  }
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_${tile_view}.lib

read_db $::env(TOP_ODB_IN)
source [file join [file dirname [info script]] .. tile wire_rc.tcl]
source [file join [file dirname [info script]] tile_cover.tcl]

set_dont_use $::env(TOP_DONT_USE)

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

puts "hold_repair: $corner before, setup [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps"

# ===========================================================================
# Repair
# ===========================================================================

set block  [ord::get_db_block]
set before [llength [$block getInsts]]

# A session of mode shift leaves the nets of near-critical paths of mode
# func alone (flow/top/critical_nets.tcl).
set protected {}
if {[info exists ::env(TOP_HOLD_PROTECT)] && $::env(TOP_HOLD_PROTECT) ne ""} {
  set file [open $::env(TOP_HOLD_PROTECT)]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "hold_repair.tcl: no net $name"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  close $file
  puts "hold_repair: [llength $protected] nets kept"
}

repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose

foreach net $protected {
  $net setDoNotTouch 0
}

# The new buffers go to legal sites near their loads.
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "hold_repair.tcl: check_placement found $violations violations"
}
global_connect
estimate_parasitics -placement

puts "hold_repair: $corner after, [expr {[llength [$block getInsts]] - $before}] cells added,\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_tns -digits 1

write_db $::env(TOP_ODB_OUT)
