# ===========================================================================
# tapcell.tcl : rows in channels and cavities, taps and end caps
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Removes every part of a row that overlaps one of the boxes (in DBU).
proc remove_rows_under {block boxes min_width} {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$x2 <= $low || $x1 >= $high} {
          lappend kept $span
          continue
        }
        if {$x1 > $low} {
          lappend kept [list $low $x1]
        }
        if {$x2 < $high} {
          lappend kept [list $x2 $high]
        }
      }
      set spans $kept
    }
    if {$spans eq [list [list [$row_box xMin] [$row_box xMax]]]} {
      continue
    }
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set origin  [$row getOrigin]
    set start   [lindex $origin 0]
    set y       [lindex $origin 1]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
      lassign $span low high
      set first [expr {$start + $step * int(ceil(($low - $start) / double($step)))}]
      set count [expr {($high - $first) / $step}]
      if {$count * $step < $min_width} {
        continue
      }
      odb::dbRow_create $block ${name}_$part $site $first $y $orient HORIZONTAL $count $step
      incr part
    }
  }
}

# ===========================================================================
# Keep-out boxes
# ===========================================================================

# Rows are cut by each tile's L, taken from its M1 obstructions, so the
# notches keep their rows and form the cavities with the spine. The
# obstructions stop about 1 um short of the tile's outer edges, which are
# taken from the box instead. Each bank keeps 1.5 um clear for access to
# its pins.
source [file join [file dirname [info script]] tile_shape.tcl]

set bank_halo [expr {round(1.5 * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend keep_out [list [expr {[$box xMin] - $bank_halo}] [expr {[$box yMin] - $bank_halo}] \
                           [expr {[$box xMax] + $bank_halo}] [expr {[$box yMax] + $bank_halo}]]
  } else {
    lappend keep_out {*}[tile_l_boxes $inst]
  }
}

# The channels east of columns 1 to 3 keep rows only within 60 um of the
# spine's centre. Their cells talk to other columns, and the only way east
# or west is the spine: two cells at the same height in neighbouring
# channels, which the placer sees as close, are joined over a tile, where
# the top has no horizontal layer. The channel east of column 0 keeps its
# full height for the AXI interface at the south edge.
#
# They reach at least down to the notches' feet. The grid makes no rails for
# a row that lies wholly inside a tile's box, so a notch row must run on
# into the channel (a copy of the tile's abstract with its notch 18 um
# deeper left the notch rows below the channels' reach without rails).
set tile_height [[[ord::get_db] findMaster acq_tile] getHeight]
set spine_centre [expr {$tile_height + 6 * $dbu}]
set die_top [[$block getDieArea] yMax]
set reach [expr {round(60 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile" && [$inst getOrient] eq "R0"} {
    foreach box [tile_l_boxes $inst] {
      lassign $box x1 y1 x2 y2
      if {$y2 < $tile_height} {
        set reach [expr {max($reach, $spine_centre - $y2)}]
      }
    }
  }
}
foreach column {1 2 3} {
  set channel_x [expr {round((100 + 100 * $column) * $dbu)}]
  lappend keep_out [list $channel_x 0 [expr {$channel_x + 12 * $dbu}] [expr {$spine_centre - $reach}]]
  lappend keep_out [list $channel_x [expr {$spine_centre + $reach}] [expr {$channel_x + 12 * $dbu}] $die_top]
}

# The spine over each arm keeps no rows. It is the only way east or west
# there, and cells in it take the lower layers' tracks; the stages that
# serve a tile's pins stand in the cavity or channel at the arm's ends.
set arms 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_tile" || [$inst getOrient] ne "R0"} {
    continue
  }
  set tile_top [[$inst getBBox] yMax]
  foreach box [tile_l_boxes $inst] {
    lassign $box x1 y1 x2 y2
    if {$y2 == $tile_top && $x2 < [[$inst getBBox] xMax]} {
      lappend keep_out [list $x1 $tile_top $x2 [expr {$tile_top + 12 * $dbu}]]
      incr arms
    }
  }
}
if {$arms != 4} {
  error "tapcell.tcl: found $arms arms on the spine, not 4"
}

# The spine's rows stop 5 um short of each tile's west edge and of the
# die's east edge, where its nets crowd onto the next arm. No via stack of
# the grid stands there: stacks of a strap pair at the channel's east edge
# stalled detailed routing with 3,948 of 3,962 violations in that zone
# (top-route-5). The east pair of M7 straps still feeds every other row's
# east end (pdn.tcl).
set spine_low  [expr {$tile_height}]
set spine_high [expr {$tile_height + 12 * $dbu}]
set spine_clear [expr {round(5.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile" && [$inst getOrient] eq "R0"} {
    set west [[$inst getBBox] xMin]
    lappend keep_out [list [expr {$west - $spine_clear}] $spine_low $west $spine_high]
  }
}
lappend keep_out [list [expr {[[$block getDieArea] xMax] - $spine_clear}] $spine_low \
                       [[$block getDieArea] xMax] $spine_high]

# A row whose outer rail lies within 0.1 um of a tile's edge, as at the foot
# of each notch, gets no via from the straps, because the vias' pads would
# overlap the tile's obstructions. Fed only from the channel about 36 um
# away, such a rail dropped 63.4 mV on VSS (top-signoff-8). That row goes.
set rail_reach [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_tile"} {
    continue
  }
  foreach box [tile_l_boxes $inst] {
    lassign $box x1 y1 x2 y2
    lappend keep_out [list $x1 $y2 $x2 [expr {$y2 + $rail_reach}]]
    lappend keep_out [list $x1 [expr {$y1 - $rail_reach}] $x2 $y1]
  }
}

# The lowest row's outer rail (VSS) would lie on the die's edge, where the
# grid makes no follow-pin stripe, and its 27 cells in channels 0 and 1 were
# cut off from VSS (check_power_grid on the tree of top-cts-18). That row
# goes.
set die [$block getDieArea]
lappend keep_out [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 1}]]

# Row parts shorter than 11.4 um go. The 4.5 um parts between a cavity's
# west edge and its bank lay between two M7 straps of one net in the first
# pass and lost one supply each (end caps, fillers and two reduction cells
# cut off). pdn.tcl now checks that a pair of straps crosses every part.
remove_rows_under $block $keep_out [expr {round(11.4 * $dbu)}]

# ===========================================================================
# Taps and end caps
# ===========================================================================

# The stock tapcell command cuts the rows again by every macro's box, which
# would close the notches. Rows are cut above, and the caps and taps are
# placed into them as they stand.
place_endcaps -left_edge $::env(TAP_CELL_NAME) -right_edge $::env(TAP_CELL_NAME)
place_tapcells -master $::env(TAP_CELL_NAME) -distance 25
