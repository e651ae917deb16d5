# ===========================================================================
# tile_pin_tracks.tcl : M5 tracks through the pins of tiles off the top grid
# ===========================================================================

# The tiles' pins lie on the tile's own M5 tracks, 48 nm apart from its
# origin. The columns repeat every 100 um, which is not a whole number of
# tracks, so the pins of columns 1 and 2 lie 16 and 32 nm off the top's
# tracks, and the router found no access point for some of them (DRT-0073
# on bc_chip[0] of both tiles in columns 1 and 2). An extra track runs
# through each pin that holds no top track for a wire of the layer's width;
# a tile whose pins are wide enough for every column's offset needs none.
proc add_tile_pin_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set grid  [$block findTrackGrid $layer]
  if {[$grid getNumGridPatternsX] != 1} {
    utl::error FLW 980 "M5 has [$grid getNumGridPatternsX] track patterns, not one."
  }
  lassign [$grid getGridPatternX 0] origin count step
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acq_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set half [expr {[$layer getWidth] / 2}]
      set low  [expr {[$box xMin] + $half}]
      set high [expr {[$box xMax] - $half}]
      set first [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]
      if {$first <= $high} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x ni $added} {
        lappend added $x
      }
    }
  }
  foreach x [lsort -integer $added] {
    $grid addGridPatternX $x 1 $step
  }
  utl::info FLW 981 "Added [llength $added] M5 tracks through tile pins off the top's grid."
}
