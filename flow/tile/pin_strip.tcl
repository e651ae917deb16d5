# ===========================================================================
# pin_strip.tcl : keep the spine-edge strip free for the top's pin access
# ===========================================================================

# The abstract opens M5 and M6 over a strip along the spine edge, from the
# edge to 40 nm (the corner spacing of both layers) below the pins, because
# the top's router finds no access to the pins otherwise. The tile must then
# have no metal of its own there but its pins and the M5 wire that joins
# each of them from below. M6 is blocked across the strip, and M5 between
# the pins, one M5 pitch clear of each pin.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $pins]} {
  utl::error FLW 980 "No M5 pin found on the spine edge."
}
set pins [lsort -integer -index 0 $pins]

set gap    [expr {round(0.040 * $dbu)}]
set top    [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
set bottom [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - $gap}]

# The strip spans the spine edge, the northmost edge of the die polygon
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size] - 1} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {$i + 1}]]
  if {[$a getY] == [$b getY] && [$a getY] == $top} {
    set west [expr {min([$a getX], [$b getX])}]
    set east [expr {max([$a getX], [$b getX])}]
  }
}
if {![info exists west]} {
  utl::error FLW 981 "The pins do not lie on the die's north edge."
}

odb::dbObstruction_create $block $m6 $west $bottom $east $top

set clear [$m5 getPitch]
set x $west
set pieces 0
foreach pin $pins {
  set open_west [expr {[lindex $pin 0] - $clear}]
  if {$open_west > $x} {
    odb::dbObstruction_create $block $m5 $x $bottom $open_west $top
    incr pieces
  }
  set x [expr {[lindex $pin 2] + $clear}]
}
if {$x < $east} {
  odb::dbObstruction_create $block $m5 $x $bottom $east $top
  incr pieces
}
utl::info FLW 982 "Spine-edge strip y [expr {$bottom / double($dbu)}] to [expr {$top / double($dbu)}] um,\
  x [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um: M6 blocked, M5 blocked in $pieces\
  pieces between [llength $pins] pins."
