# ===========================================================================
# clock_tree.tcl : port budgets on the built tree, then timing repair
# ===========================================================================

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# ===========================================================================
# Keep-out
# ===========================================================================

# No cell of the tree's upper levels may stand in the keep-out square.
set block [ord::get_db_block]
set inside {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSystemReserved]} continue
  set box [$blockage getBBox]
  foreach entry [tile_clock_levels $block] {
    lassign $entry level inst
    if {$level > 3} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend inside [$inst getName]
    }
  }
  odb::dbBlockage_destroy $blockage
}
if {[llength $inside]} {
  utl::error FLW 963 "Upper clock tree cells in the keep-out: $inside"
}

# ===========================================================================
# Gated roots
# ===========================================================================

# Each clock gate drives one root buffer, and the tree builder leaves the
# roots of one group's array and shadow trees side by side. Two such BUFx8
# in the rows about one rail draw their current through the same rail
# segment between two M5 straps, which made the tile's worst VSS drop. The
# roots are pushed apart along the rails until every two lie at least one
# M5 strap pitch apart, so that no two share a segment.
set dbu [$block getDefUnits]

set strap_x {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
if {[llength $strap_x] < 2} {
  utl::error FLW 964 "No M5 VSS straps found."
}
set strap_pitch [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]
foreach x0 [lrange $strap_x 0 end-1] x1 [lrange $strap_x 1 end] {
  set strap_pitch [expr {min($strap_pitch, $x1 - $x0)}]
}

set roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        lappend roots [$load getInst]
      }
    }
  }
}

proc root_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_rows {block inst dx} {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box yMin] >= [$area yMin] && [$box yMin] < [$area yMax]
        && [$box xMin] + $dx >= [$area xMin] && [$box xMax] + $dx <= [$area xMax]} {
      return 1
    }
  }
  return 0
}

proc move_root {inst dx} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] $y
}

# Legalization may shift a buffer by a few sites, so the push aims 1 um
# past the pitch, and the check below holds the legal places to the pitch.
set target [expr {$strap_pitch + $dbu}]
set moves 0
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  foreach first $roots {
    foreach second $roots {
      if {[$first getName] >= [$second getName]} continue
      lassign [root_centre $first] x1 y1
      lassign [root_centre $second] x2 y2
      if {hypot($x2 - $x1, $y2 - $y1) >= $strap_pitch} continue
      set push [expr {$target - abs($x2 - $x1)}]
      set sign [expr {$x2 >= $x1 ? 1 : -1}]
      set half [expr {$sign * (($push + 1) / 2)}]
      if {![inside_rows $block $first [expr {-$half}]]} {
        move_root $second [expr {2 * $half}]
      } elseif {![inside_rows $block $second $half]} {
        move_root $first [expr {-2 * $half}]
      } else {
        move_root $first [expr {-$half}]
        move_root $second $half
      }
      incr moved
    }
  }
  incr moves $moved
  if {!$moved} break
}
utl::info FLW 965 "[llength $roots] gated tree roots, $moves pushes apart to the M5 strap pitch  of [expr {$strap_pitch / double($dbu)}] um."

# ===========================================================================
# Repair
# ===========================================================================

# The port budgets count from the tree's mean arrival, which exists only
# now, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  utl::error FLW 960 "check_placement found $violations violations after the tree."
}
global_connect
estimate_parasitics -placement

set closest {}
foreach first $roots {
  foreach second $roots {
    if {[$first getName] >= [$second getName]} continue
    lassign [root_centre $first] x1 y1
    lassign [root_centre $second] x2 y2
    set distance [expr {hypot($x2 - $x1, $y2 - $y1)}]
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest [list $distance [$first getName] [$second getName]]
    }
  }
}
lassign $closest distance first second
if {$distance < $strap_pitch} {
  utl::error FLW 966 "Gated roots $first and $second stand [expr {$distance / double($dbu)}] um apart,\
    under the strap pitch."
}
utl::info FLW 967 "Closest gated roots after placement: $first and $second,\
  [format %.2f [expr {$distance / double($dbu)}]] um apart."

# ===========================================================================
# Report
# ===========================================================================

tile_report $::env(REPORTS_DIR)/cts_summary.txt
tile_clock_report $::env(REPORTS_DIR)/cts_clock.txt
