# ===========================================================================
# check_tile_pins.tcl : tile pins reachable from the top's tracks
# ===========================================================================

# openroad -exit scripts/check_tile_pins.tcl with CHECK_ODB (a tile
# database) and CHECK_COLUMNS (the west edge of each column's tiles in the
# top, um) in the environment. The top's M5 tracks follow the platform's
# pattern from the top's own origin, as the tile's do from the tile's, so
# the pattern is read from the tile. CHECK_NARROW names a pin that is first
# cut back to one wire on its own track, and the check must then fail.
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set grid  [$block findTrackGrid $layer]
if {[$grid getNumGridPatternsX] != 1} {
  utl::error FLW 870 "M5 has [$grid getNumGridPatternsX] track patterns, not one."
}
lassign [$grid getGridPatternX 0] origin count step
set half [expr {[$layer getWidth] / 2}]

# ===========================================================================
# Negative run
# ===========================================================================

if {[info exists ::env(CHECK_NARROW)] && $::env(CHECK_NARROW) ne ""} {
  set bterm [$block findBTerm $::env(CHECK_NARROW)]
  if {$bterm eq "NULL"} {
    utl::error FLW 871 "No port $::env(CHECK_NARROW) to narrow."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set y2 [$box yMax]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x1 $y1 [expr {$x1 + 2 * $half}] $y2
  $pin setPlacementStatus PLACED
  utl::warn FLW 872 "Negative run: [$bterm getName] narrowed to [expr {2 * $half}] nm from its west edge."
}

# ===========================================================================
# Pins against the top's tracks
# ===========================================================================

# A pin is reached when a wire of the layer's width on some top track lies
# wholly inside one of its M5 shapes. The north row is the south row
# mirrored about the x axis, so both tiles of a column have their pins at
# the same x.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports $bterm
  }
}

set missed 0
foreach column_x $::env(CHECK_COLUMNS) {
  set x0 [expr {round($column_x * $dbu)}]
  set reached 0
  set misses {}
  foreach bterm $ports {
    set found 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set low   [expr {$x0 + [$box xMin]}]
        set high  [expr {$x0 + [$box xMax]}]
        set track [expr {$origin + $step * int(ceil(($low + $half - $origin) / double($step)))}]
        if {$track + $half <= $high} {
          set found 1
        }
      }
    }
    if {$found} {
      incr reached
    } else {
      lappend misses [$bterm getName]
    }
  }
  puts [format "%-4s  column at %7.3f um, tile tracks %2d nm east of the top's, %3d of %3d pins reached" \
    [expr {[llength $misses] ? "FAIL" : "PASS"}] $column_x [expr {$x0 % $step}] $reached [llength $ports]]
  if {[llength $misses]} {
    puts "      missed: [lrange $misses 0 9]"
    incr missed [llength $misses]
  }
}

if {$missed} {
  puts "PIN TRACK CHECK FAIL: $missed pins out of reach of every top M5 track"
  exit 1
}
puts "PIN TRACK CHECK PASS"
