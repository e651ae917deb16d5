# ===========================================================================
# check_cavities.tcl : top cells and banks clear of every tile's L
# ===========================================================================

# Sign-off reads a tile as its box, so the window banks and the cells in
# the cavities count there as overlaps. This check takes each tile as its
# L instead: no other instance may touch a tile's L, and the legalizer's
# own check must be clean with the tiles read that way.
read_db $::env(CHECK_ODB)
source flow/top/tile_shape.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A negative run moves one cavity cell onto the nearest tile first.
set broken [expr {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)}]

# ===========================================================================
# Tile shapes
# ===========================================================================

set shapes {}
set tile_boxes {}
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_tile"} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 980 "Tile [$inst getName] is not placed."
  }
  lappend shapes {*}[tile_l_boxes $inst]
  set box [$inst getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr tiles
}
if {$tiles != 8} {
  utl::error FLW 981 "Found $tiles tiles, not 8."
}

if {$broken} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [lindex $shapes 0] x1 y1 x2 y2
    $inst setLocation [expr {$x2 - [$master getWidth]}] [expr {$y2 - [$master getHeight]}]
    utl::warn FLW 982 "Negative run: [$inst getName] moved into a tile's L."
    break
  }
}

# ===========================================================================
# Overlaps with the L
# ===========================================================================

set inside 0
set checked 0
set cavity_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "acq_tile"} {
    continue
  }
  incr checked
  set box [$inst getBBox]
  set hit 0
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      set hit 1
    }
  }
  if {$hit} {
    incr inside
    if {$inside <= 10} {
      puts "check_cavities: [$inst getName] ([$master getName]) touches a tile's L"
    }
  }
  foreach tile_box $tile_boxes {
    lassign $tile_box x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr cavity_cells
      break
    }
  }
}

# ===========================================================================
# Legal placement with the tiles read as their L
# ===========================================================================

set tile_master [[ord::get_db] findMaster acq_tile]
$tile_master setType COVER
set violations [check_placement -verbose]
$tile_master setType BLOCK
if {$violations eq ""} {
  set violations 0
}

puts [format "check_cavities: %d instances checked, %d inside a tile's box (cavities), %d touch an L, %d placement violations" \
  $checked $cavity_cells $inside $violations]
if {$checked == 0 || $inside != 0 || $violations != 0} {
  utl::error FLW 983 "Cavity check failed."
}
puts "check_cavities: PASS"
