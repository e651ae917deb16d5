# ===========================================================================
# spine_cut.tcl : nets that must pass each tile arm
# ===========================================================================

# A net must pass a vertical line when it has pins on both sides of it. Over
# a tile's arm the spine is the only way across, so the largest count over
# an arm is the least number of spine tracks the route needs there.
read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {6 * $dbu}]

# Pin extent of every signal net
set extents {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    lappend extents [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

# Arms: the narrow part of each south tile, from its west edge to the notch
set arms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile" && [$inst getOrient] eq "R0"} {
    set west [[$inst getBBox] xMin]
    lappend arms [list $west [expr {$west + 52 * $dbu}]]
  }
}
set arms [lsort -integer -index 0 $arms]

puts [format "%-6s %-16s %8s %8s" arm x_um least most]
set column 0
foreach arm $arms {
  lassign $arm west east
  set counts {}
  for {set line $west} {$line <= $east} {incr line $step} {
    set count 0
    foreach extent $extents {
      if {[lindex $extent 0] < $line && [lindex $extent 1] > $line} {
        incr count
      }
    }
    lappend counts $count
  }
  puts [format "%-6d %6.1f to %6.1f %8d %8d" $column [expr {$west / double($dbu)}] \
    [expr {$east / double($dbu)}] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  incr column
}
