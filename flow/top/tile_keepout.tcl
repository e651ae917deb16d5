# ===========================================================================
# tile_keepout.tcl : routing keep-out along each tile's pin edge
# ===========================================================================

# Each tile's pins lie on M5 along the edge of its arm that faces the spine
# (y 144.0 um for the south row, 156.0 um for the north row). The spine's
# wires on the layers below ended at that edge: the router left spacing
# markers on M3 and M4 there in columns 0, 1 and 3, and five shorts between
# signal nets with a V4 marker at the west end of column 1's south edge,
# where the channel's nets turn into the spine beside the first pins. On
# M2 to M4 nothing of the top may end at that edge, since the tile's
# obstructions fill those layers behind it; the pins are reached on M5 and
# M6, which the keep-out leaves free.
#
# The keep-out is a strip TOP_KEEPOUT_WIDTH deep on M2, M3 and M4 along the
# whole arm of every tile, and TOP_KEEPOUT_WEST beyond the arm's west end,
# over the corner where the channel meets the spine. The spine over the
# arms has no rows (tapcell.tcl), so no cell pin lies under it. The strips
# are layer obstructions in the database from the route stage on, so the
# ECO's route sees them too, and they are removed before fill
# (fill_prepare.tcl), when every wire is laid.

set ::top_keepout_layers {M2 M3 M4}
set ::top_keepout_width  0.5
set ::top_keepout_west   1.0

source [file join [file dirname [info script]] tile_shape.tcl]

# One strip per tile, in DBU: {x1 y1 x2 y2}
proc tile_keepout_strips {} {
  global top_keepout_width top_keepout_west
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {round($top_keepout_width * $dbu)}]
  set west  [expr {round($top_keepout_west * $dbu)}]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acq_tile"} {
      continue
    }
    set box [$inst getBBox]
    set arm {}
    foreach l_box [tile_l_boxes $inst] {
      lassign $l_box x1 y1 x2 y2
      if {$x2 >= [$box xMax]} {
        continue
      }
      switch [$inst getOrient] {
        R0 {
          if {$y2 == [$box yMax]} {
            set arm [list [expr {$x1 - $west}] $y2 $x2 [expr {$y2 + $depth}]]
          }
        }
        MX {
          if {$y1 == [$box yMin]} {
            set arm [list [expr {$x1 - $west}] [expr {$y1 - $depth}] $x2 $y1]
          }
        }
      }
    }
    if {$arm eq ""} {
      error "tile_keepout.tcl: no arm on the spine for tile [$inst getName]"
    }
    lappend strips $arm
  }
  if {[llength $strips] != 8} {
    error "tile_keepout.tcl: found [llength $strips] tile arms, not 8"
  }
  return $strips
}

# The obstructions of the keep-out that the database holds
proc tile_keepout_found {} {
  global top_keepout_layers
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach strip [tile_keepout_strips] {
    foreach layer $top_keepout_layers {
      dict set wanted [list $layer {*}$strip] 1
    }
  }
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      lappend found $obstruction
    }
  }
  return [list $found [dict size $wanted]]
}

proc add_tile_keepout {} {
  global top_keepout_layers
  set block [ord::get_db_block]
  lassign [tile_keepout_found] found wanted
  if {[llength $found] != 0} {
    error "tile_keepout.tcl: the database already holds [llength $found] keep-out obstructions"
  }
  foreach strip [tile_keepout_strips] {
    foreach name $top_keepout_layers {
      set layer [[ord::get_db_tech] findLayer $name]
      odb::dbObstruction_create $block $layer {*}$strip
    }
  }
  lassign [tile_keepout_found] found wanted
  if {[llength $found] != $wanted} {
    error "tile_keepout.tcl: [llength $found] of $wanted keep-out obstructions made"
  }
  utl::info FLW 982 "Keep-out of [llength $found] obstructions on [join $top_keepout_layers {, }] along the tiles' pin edges."
}

# Stops unless every strip of the keep-out is in the database
proc check_tile_keepout {} {
  lassign [tile_keepout_found] found wanted
  if {[llength $found] != $wanted} {
    error "tile_keepout.tcl: the database holds [llength $found] of $wanted keep-out obstructions"
  }
  utl::info FLW 983 "Keep-out present: [llength $found] obstructions."
}

proc remove_tile_keepout {} {
  lassign [tile_keepout_found] found wanted
  if {[llength $found] != $wanted} {
    error "tile_keepout.tcl: the database holds [llength $found] of $wanted keep-out obstructions"
  }
  foreach obstruction $found {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 984 "Keep-out removed: [llength $found] obstructions."
}
