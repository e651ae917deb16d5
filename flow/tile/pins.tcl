# ===========================================================================
# pins.tcl : tile ports on the spine edge
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ===========================================================================
# Spine edge
# ===========================================================================

# The spine edge is the northmost edge of the die polygon, the end of the arm.
set points [[$block getDieAreaPolygon] getPoints]
set edge_y -1
for {set i 0} {$i < [$points size] - 1} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {$i + 1}]]
  if {[$a getY] == [$b getY] && [$a getY] > $edge_y} {
    set edge_y [$a getY]
    set edge_west [expr {min([$a getX], [$b getX])}]
    set edge_east [expr {max([$a getX], [$b getX])}]
  }
}
utl::info FLW 901 "Spine edge at y [expr {$edge_y / double($dbu)}] um, x [expr {$edge_west / double($dbu)}] to [expr {$edge_east / double($dbu)}] um."

# ===========================================================================
# Port groups
# ===========================================================================

proc ports_like {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 902 "No tile port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# West end, in the order of the broadcast stage that drives them
set inputs {}
foreach pattern {bc_chip* bc_code* bc_valid bc_first bc_last bc_dwell_first
                 bc_dwell_last bc_gate_open hyp_active* rst_n scan_en scan_in*} {
  lappend inputs {*}[ports_like $block $pattern]
}

# East end, towards the column's reduction stage
set outputs {}
foreach pattern {res_valid res_index* res_peak* res_total* scan_out*} {
  lappend outputs {*}[ports_like $block $pattern]
}

# The clock enters at the east end, beside the notch, where the tree's root sits.
set clock_pin core_clk

set placed [concat $inputs $outputs [list $clock_pin]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 903 "Port [$bterm getName] belongs to no pin group."
  }
}

# ===========================================================================
# Positions
# ===========================================================================

# Pins sit on M5 tracks, six tracks apart, 1 um in from each end of the edge.
# Inputs fill from the west end, the clock and the outputs from the east end.
set layer       [$tech findLayer M5]
set track_x     [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set pin_pitch   [expr {6 * $track_pitch}]
set end_margin  [expr {1 * $dbu}]

# The top's columns repeat every TILE_COLUMN_PITCH, which is not a whole
# number of M5 tracks, so in other columns the top's tracks cross a pin
# east of the tile's own track, in steps of the greatest common divisor of
# the two pitches. Each pin reaches east to the last such step, so that a
# wire of the layer's width on any of them lies inside it.
set column_pitch [expr {round($::env(TILE_COLUMN_PITCH) * $dbu)}]
set step $track_pitch
set rest [expr {$column_pitch % $track_pitch}]
while {$rest} {
  set next [expr {$step % $rest}]
  set step $rest
  set rest $next
}
set reach      [expr {$track_pitch - $step}]
set wire_width [$layer getWidth]
set pin_width  [expr {$wire_width + $reach}]
set pin_length [expr {round(0.2 * $dbu)}]
utl::info FLW 905 "M5 pins [expr {$pin_width / double($dbu)}] um wide, from their track to\
  [expr {$reach / double($dbu)}] um east of it in steps of [expr {$step / double($dbu)}] um."

proc on_track {track_x x} {
  foreach track $track_x {
    if {$track >= $x} {
      return $track
    }
  }
  return [lindex $track_x end]
}

set needed [expr {([llength $inputs] + [llength $outputs] + 1) * $pin_pitch + 2 * $end_margin}]
if {$needed > $edge_east - $edge_west} {
  utl::error FLW 904 "The spine edge is too short for [llength $placed] pins at this pitch."
}

set order {}
set x [on_track $track_x [expr {$edge_west + $end_margin}]]
foreach name $inputs {
  lappend order [list $name $x]
  incr x $pin_pitch
}

set x [on_track $track_x [expr {$edge_east - $end_margin - $pin_pitch}]]
lappend order [list $clock_pin $x]
foreach name [lreverse $outputs] {
  incr x -$pin_pitch
  lappend order [list $name $x]
}

# The pin's centre lies half the reach east of its track. Without
# -force_to_die_boundary place_pin keeps that off-track centre.
foreach entry $order {
  lassign $entry name x
  place_pin -pin_name $name -layer M5 \
    -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_length / double($dbu)}]] \
    -location [list [expr {($x + $reach / 2.0) / $dbu}] [expr {($edge_y - $pin_length / 2.0) / $dbu}]]
}

# ===========================================================================
# Pin order
# ===========================================================================

set file [open $::env(RESULTS_DIR)/pin_order.txt w]
puts $file [format "%-18s %-6s %-5s %9s %9s %9s %9s" pin dir layer track_um x_min_um x_max_um y_um]
foreach entry [lsort -integer -index 1 $order] {
  lassign $entry name x
  set box [[$block findBTerm $name] getBBox]
  puts $file [format "%-18s %-6s %-5s %9.3f %9.3f %9.3f %9.3f" $name \
    [string tolower [[$block findBTerm $name] getIoType]] M5 [expr {$x / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $file
