# ===========================================================================
# final_checks.tcl : Vt share and L utilization of a final level
# ===========================================================================

set level      $::env(FINAL_LEVEL)
set final      $::env(FINAL_ODB)
set limit      $::env(FINAL_SLVT_LIMIT)
set faults     {}
set open_items {}

# The specification's bound may be tightened for a trial, never loosened.
if {![string is double -strict $limit] || $limit > 35.0} {
  puts "FAIL  SLVT limit '$limit' is not a number at most the specification's 35%"
  exit 1
}

set inputs [list $final]
if {$level eq "tile"} {
  set floorplan $::env(FINAL_FLOORPLAN_ODB)
  lappend inputs $floorplan
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL  $path does not exist"
    puts "FINAL CHECKS FAIL: missing database"
    exit 1
  }
}

set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc fault {text {key ""}} {
  if {$key ne "" && $key in $::pending} {
    lappend ::open_items $text
    puts "OPEN  $text ($key in signoff/pending)"
    return
  }
  lappend ::faults $text
  puts "FAIL  $text"
}

proc pass {text} {
  puts "PASS  $text"
}

# Logic cells by Vt: standard cells with tie cells, without tap, fill and
# decap, and no hardened block or bank.
proc cell_figures {block} {
  set units [$block getDbUnitsPerMicron]
  set figures [dict create]
  foreach vt {SLVT LVT RVT other} {
    dict set figures $vt count 0
    dict set figures $vt area 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    switch -glob $name {
      *_SL    { set vt SLVT }
      *_L     { set vt LVT }
      *_R     { set vt RVT }
      default { set vt other }
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    dict with figures $vt {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  return $figures
}

proc total {figures item} {
  set sum 0
  dict for {vt values} $figures {
    set sum [expr {$sum + [dict get $values $item]}]
  }
  return $sum
}

# Core area as the rows cover it, so the notch counts only where rows run
proc row_area {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * double([$box dy]) / ($units * $units)}]
  }
  return $area
}

proc outline_area {block} {
  set units [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0 / ($units * $units)}]
}

proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# ===========================================================================
# Vt share of the final netlist
# ===========================================================================

set block   [open_block $final]
set figures [cell_figures $block]
set cells   [total $figures count]
set area    [total $figures area]
if {$cells == 0} {
  puts "FAIL  $final holds no logic cell"
  puts "FINAL CHECKS FAIL: no cells"
  exit 1
}

puts [format "%-8s %10s %8s %14s %8s" vt cells share area_um2 share]
dict for {vt values} $figures {
  puts [format "%-8s %10d %7.1f%% %14.1f %7.1f%%" $vt [dict get $values count] \
    [expr {100.0 * [dict get $values count] / $cells}] [dict get $values area] \
    [expr {100.0 * [dict get $values area] / $area}]]
}
puts [format "%-8s %10d %8s %14.1f" total $cells "" $area]
puts ""

set slvt_count [expr {100.0 * [dict get $figures SLVT count] / $cells}]
set slvt_area  [expr {100.0 * [dict get $figures SLVT area] / $area}]
foreach {measure share} [list "of cells" $slvt_count "of cell area" $slvt_area] {
  if {$share > $limit} {
    fault [format "SLVT share %.1f%% %s is over %.1f%%" $share $measure $limit] ${level}_slvt_share
  } else {
    pass [format "SLVT share %.1f%% %s, at most %.1f%%" $share $measure $limit]
  }
}
if {[dict get $figures other count]} {
  puts "NOTE  [dict get $figures other count] cells carry no Vt suffix and count as neither"
}

# ===========================================================================
# Tile: utilization of the L
# ===========================================================================

# Cell area over the L's core rows at the final stage and at the floorplan.
# The specification's 56% is the starting utilization over the whole L,
# judged at the floorplan as the floorplan check judges it.
if {$level eq "tile"} {
  set stages [list final $block floorplan [open_block $floorplan]]
  puts ""
  puts [format "%-10s %10s %12s %12s %10s %12s %10s" stage cells area_um2 core_um2 of_core l_um2 of_l]
  foreach {stage stage_block} $stages {
    set stage_figures [cell_figures $stage_block]
    set stage_area [total $stage_figures area]
    set core [row_area $stage_block]
    set outline [outline_area $stage_block]
    if {$core <= 0 || $outline <= 0} {
      fault "$stage database has no rows or no outline"
      continue
    }
    set of_core($stage) [expr {100.0 * $stage_area / $core}]
    set of_l($stage) [expr {100.0 * $stage_area / $outline}]
    puts [format "%-10s %10d %12.1f %12.1f %9.1f%% %12.1f %9.1f%%" $stage [total $stage_figures count] \
      $stage_area $core $of_core($stage) $outline $of_l($stage)]
  }
  puts ""
  if {[info exists of_l(floorplan)]} {
    if {$of_l(floorplan) < 54.0 || $of_l(floorplan) > 58.0} {
      fault [format "starting utilization %.1f%% of the L is outside 56%% +/- 2" $of_l(floorplan)] tile_starting_utilization
    } else {
      pass [format "starting utilization %.1f%% of the L" $of_l(floorplan)]
    }
  }
  if {[info exists of_core(final)]} {
    puts [format "NOTE  final utilization %.1f%% of the L's core rows, %.1f%% of the L, not bounded" \
      $of_core(final) $of_l(final)]
  }
}

if {[llength $faults]} {
  puts "FINAL CHECKS FAIL: [llength $faults] faults, [llength $open_items] open"
  exit 1
}
if {[llength $open_items]} {
  puts "FINAL CHECKS OPEN: [llength $open_items] items listed in signoff/pending"
  exit 0
}
puts "FINAL CHECKS PASS"
