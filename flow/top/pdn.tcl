# ===========================================================================
# pdn.tcl : top supply grid from the bumps to tiles, banks and rows
# ===========================================================================

# ===========================================================================
# Nets and domain
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Column geometry
# ===========================================================================

# Every M7 strap stands at a set distance from an edge of its column: the
# tile's west edge, the arm's end, the bank's east edge or the next tile's
# west edge. The columns repeat exactly, so each strap is one stripe with
# the column pitch, and every tile, cavity and channel sees the same straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] tile_shape.tcl]

set tile_wests  {}
set arm_widths  {}
set tile_widths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_tile" || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  lappend tile_wests [$box xMin]
  foreach part [tile_l_boxes $inst] {
    lassign $part x1 y1 x2 y2
    if {$y2 == [$box yMax]} {
      lappend arm_widths [expr {$x2 - [$box xMin]}]
    }
  }
  lappend tile_widths [$box getDX]
}
set tile_wests [lsort -integer $tile_wests]
set column_pitch [expr {[lindex $tile_wests 1] - [lindex $tile_wests 0]}]
foreach west [lrange $tile_wests 1 end] previous [lrange $tile_wests 0 end-1] {
  if {$west - $previous != $column_pitch} {
    error "pdn.tcl: tile columns are not evenly spaced ($tile_wests)"
  }
}
foreach name {arm_widths tile_widths} {
  if {[llength [lsort -unique [set $name]]] != 1} {
    error "pdn.tcl: tiles differ in $name ([set $name])"
  }
}

set bank_easts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set east [[$inst getBBox] xMax]
  set column_west [lindex $tile_wests end]
  foreach west $tile_wests {
    if {$west < $east} {
      set column_west $west
    }
  }
  lappend bank_easts [expr {$east - $column_west}]
}
# The banks sit on the site grid, so their place in the column differs by a
# few nanometres; the pairs beside them keep clear of the farthest.
set bank_easts [lsort -integer $bank_easts]
if {[llength $bank_easts] == 0 || [lindex $bank_easts end] - [lindex $bank_easts 0] > $dbu / 10} {
  error "pdn.tcl: banks differ in their place within the column ($bank_easts)"
}

# The spine lies between the rows of tiles.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}

# Micrometres; the edges count from the tile's west edge.
set origin    [expr {[lindex $tile_wests 0] / double($dbu)}]
set pitch     [expr {$column_pitch / double($dbu)}]
set arm_end   [expr {[lindex $arm_widths 0] / double($dbu)}]
set tile_east [expr {[lindex $tile_widths 0] / double($dbu)}]
set bank_east [expr {[lindex $bank_easts end] / double($dbu)}]

# ===========================================================================
# Top grid
# ===========================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails, only where the channels and cavities have rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps come in VDD-VSS pairs, 0.96 um from centre to centre, so that
# every place that a pair feeds gets both nets. Each pair is listed by its
# west edge from the tile's west edge, and a pair at a row's end stands
# 0.3 um inside it, so that its via stacks land on the rails.
set strap_width 0.544
set strap_gap   0.416
set pair_width  [expr {2 * $strap_width + $strap_gap}]
set edge_clear  0.3
set pairs       {}

# Over the arm, evenly spread
set arm_pairs 5
for {set index 0} {$index < $arm_pairs} {incr index} {
  lappend pairs [expr {$arm_end * ($index + 0.5) / $arm_pairs - $pair_width / 2}]
}

# The spine's rows run from the bank's halo to a few micrometres short of
# the next tile (flow/top/tapcell.tcl).
set spine_start $pitch
set spine_end   0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set start [expr {([$box xMin] - [lindex $tile_wests 0]) % $column_pitch / double($dbu)}]
    set end   [expr {([$box xMax] - [lindex $tile_wests 0]) % $column_pitch / double($dbu)}]
    set spine_start [expr {min($spine_start, $start)}]
    set spine_end   [expr {max($spine_end, $end)}]
  }
}
if {$spine_start < $bank_east || $spine_end <= $spine_start} {
  error "pdn.tcl: no row of the spine east of the banks"
}

# Cavity: the arm's end, the bank's east side, where the spine's rows
# begin, and two pairs between them, which stand over the bank and land on
# its supply bars too
set arm_pair  [expr {$arm_end + $edge_clear}]
set bank_pair [expr {$spine_start + $edge_clear}]
lappend pairs $arm_pair
lappend pairs [expr {$arm_pair + ($bank_pair - $arm_pair) / 3}]
lappend pairs [expr {$arm_pair + 2 * ($bank_pair - $arm_pair) / 3}]
lappend pairs $bank_pair

# Channel: its west edge at the tile's east edge, the east end of every row
# at the next tile's west edge, and the spine's rows at their own east end
set east_pair [expr {$pitch - $edge_clear - $pair_width}]
lappend pairs [expr {$tile_east + $edge_clear}]
lappend pairs $east_pair
lappend pairs [expr {$spine_end - $edge_clear - $pair_width}]

set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set spans {}
foreach west $pairs {
  set centre [expr {$origin + $west + $strap_width / 2}]
  set offset [format %.3f [expr {$centre - $pitch * floor($centre / $pitch)}]]
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_gap -pitch $pitch \
    -offset $offset -starts_with POWER
  for {set left [expr {$offset - $strap_width / 2}]} {$left + $pair_width <= $die_east} {set left [expr {$left + $pitch}]} {
    lappend spans [list $left [expr {$left + $pair_width}] [expr {$west == $east_pair}]]
  }
}

# Every row part lies under a whole pair, and no row of the spine under an
# east pair.
foreach row [$block getRows] {
  set box [$row getBBox]
  set low  [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  set y    [$box yMin]
  set fed 0
  foreach span $spans {
    lassign $span left right east
    if {$left >= $low && $right <= $high} {
      set fed 1
    }
    if {$east && $y >= $spine_bottom && $y < $spine_top && $left < $high && $right > $low} {
      error "pdn.tcl: spine row [$row getName] reaches the east pair at $left um"
    }
  }
  if {!$fed} {
    error "pdn.tcl: no pair of M7 straps crosses row [$row getName] ($low to $high um)"
  }
}

# Horizontal M8 mesh, power only
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 12.5 -spacing 4.65 -offset 2.0

# M9 straps lie under the bump columns: VDD at x = 12 + 50i, VSS at
# x = 37 + 50i, each 1.6 um wide and centred on its bumps. The offset is
# to the first strap's centre, and without -starts_with the first strap
# was VSS, so both rails sat under the other rail's bumps.
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50 -spacing 23.4 -offset 12.0 \
  -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# Default V8 arrays break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Tiles
# ===========================================================================

# The tiles' M6 supply pins meet the M7 straps. The default V6 arrays stand
# 34 nm apart, closer than the deck allows.
define_pdn_grid -macro -cells acq_tile -name tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# ===========================================================================
# Window banks
# ===========================================================================

# The banks' M4 supply bars meet the M7 straps through stacked vias.
define_pdn_grid -macro -cells fakeram_256x64 -name bank -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid bank -layers {M4 M7} -cut_pitch {0.34 0.08}
