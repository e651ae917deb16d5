# ===========================================================================
# tile_shape.tcl : a placed tile's L as two boxes
# ===========================================================================

# The L comes from the tile abstract's M1 obstructions. They stop about
# 1 um short of the tile's outer edges, which are taken from the box.
proc tile_l_boxes {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set edge   [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$inst getLocation] x0 y0
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M1"} {
      continue
    }
    set x1 [$obstruction xMin]
    set y1 [$obstruction yMin]
    set x2 [$obstruction xMax]
    set y2 [$obstruction yMax]
    if {$x1 < $edge} { set x1 0 }
    if {$y1 < $edge} { set y1 0 }
    if {$width - $x2 < $edge} { set x2 $width }
    if {$height - $y2 < $edge} { set y2 $height }
    switch [$inst getOrient] {
      R0 { lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
      MX { lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
      default { error "tapcell.tcl: tile [$inst getName] in orientation [$inst getOrient]" }
    }
  }
  if {[llength $boxes] != 2} {
    error "tapcell.tcl: tile [$inst getName] has [llength $boxes] M1 obstructions, not the two of an L"
  }
  return $boxes
}
