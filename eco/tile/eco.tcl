# ===========================================================================
# eco.tcl : tile hot-spot ECO, straps and clock spreading
# ===========================================================================

foreach name {ECO_STEP ECO_IN ECO_OUT ECO_MAP ECO_HOT_FRACTION ECO_CLUSTER_UM ECO_CORNER_UM ECO_MOVE_CLOCK TILE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}
set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $here .. .. flow tile clock_report.tcl]
source [file join $here .. .. flow tile report.tcl]

proc eco_um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# ===========================================================================
# Drop map
# ===========================================================================

# Every pin of one rail from the frozen tile's sign-off voltage file, as
# {drop x y instance}: the drop in microvolts, the place in database units.
proc eco_read_map {rail supply} {
  set file_name [file join $::env(ECO_MAP) $rail.voltage.csv]
  if {![file exists $file_name]} {
    error "eco.tcl: $file_name does not exist"
  }
  set file [open $file_name]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "eco.tcl: $file_name: header $header"
  }
  set points {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "eco.tcl: $file_name: $line"
    }
    lassign $fields name terminal layer x y volts
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
      error "eco.tcl: $file_name: $line"
    }
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    lappend points [list [expr {round($drop * 1e6)}] [expr {round($x * 1000)}] [expr {round($y * 1000)}] \
      [string map {\\ {}} $name]]
  }
  close $file
  if {![llength $points]} {
    error "eco.tcl: $file_name holds no pin"
  }
  return $points
}

# ===========================================================================
# Grid queries
# ===========================================================================

# Boxes of one net's grid on a layer, by shape type
proc eco_grid_boxes {net layer type} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne $type} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The via stack from the rails up to M5 at one crossing, taken from the grid
# itself: {via dx dy} and {layer x0 y0 x1 y1 type} relative to the crossing.
proc eco_stack_template {net strap rail} {
  set x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
  set y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
  set template {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < [lindex $strap 0] || [$box xMin] > [lindex $strap 2] \
          || [$box yMax] < [lindex $rail 1] || [$box yMin] > [lindex $rail 3]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M2 M3 M4}} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        lappend template [list via $via [expr {$via_x - $x}] [expr {$via_y - $y}]]
      } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
        lappend template [list shape [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] [$box getWireShapeType]]
      }
    }
  }
  return $template
}

# The boxes of a stack template on each of its layers, relative to the
# crossing, as {layer x0 y0 x1 y1}
proc eco_stack_footprint {template} {
  set boxes {}
  foreach part $template {
    if {[lindex $part 0] eq "via"} {
      # A via counts with its whole outline on both its layers, as the
      # final check of the new shapes reads it (eco_blocked_nets).
      lassign $part kind via dx dy
      set box [$via getBBox]
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        if {$layer ni {M2 M3 M4 M5}} continue
        lappend boxes [list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    } else {
      lassign $part kind layer x0 y0 x1 y1
      lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

# The M5 to M6 via where a strap crosses an M6 strap of its net
proc eco_top_via {net strap} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
        lassign [$box getViaXY] via_x via_y
        if {$via_x > [lindex $strap 0] && $via_x < [lindex $strap 2]} {
          return $via
        }
      }
    }
  }
  error "eco.tcl: no M5 to M6 via on the strap at [eco_um [lindex $strap 0]] um of [$net getName]"
}

# The routed tile's own access points of every signal pin, in the block's
# coordinates and bucketed on a 1 um grid. The ECO's route reuses them.
proc eco_access_index {block} {
  set index [dict create]
  foreach inst [$block getInsts] {
    foreach point [eco_access_points $inst] {
      dict lappend index [list [expr {[lindex $point 0] / 1000}] [expr {[lindex $point 1] / 1000}]] $point
    }
  }
  return $index
}

# One cell's access points of its signal pins, in the block's coordinates
proc eco_access_points {inst} {
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set points {}
  foreach iterm [$inst getITerms] {
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] x y
      switch $orient {
        R0      { lappend points [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX      { lappend points [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]] }
        MY      { lappend points [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]] }
        R180    { lappend points [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
        default { error "eco.tcl: [$inst getName] has orientation $orient" }
      }
    }
  }
  return $points
}

# A stack's M2 to M4 shapes reach 50 nm either side of its centre and 17 nm
# off the rail. An access point on the track next to the rail within one
# via and one spacing of them would be blocked.
proc eco_access_near {index x y} {
  set reach_x 120
  set reach_y 60
  for {set bx [expr {($x - $reach_x) / 1000}]} {$bx <= ($x + $reach_x) / 1000} {incr bx} {
    for {set by [expr {($y - $reach_y) / 1000}]} {$by <= ($y + $reach_y) / 1000} {incr by} {
      if {![dict exists $index [list $bx $by]]} continue
      foreach point [dict get $index [list $bx $by]] {
        lassign $point px py
        if {abs($px - $x) < $reach_x && abs($py - $y) < $reach_y} {
          return 1
        }
      }
    }
  }
  return 0
}

# Clearance kept between a new grid shape and a signal wire, by layer (nm)
proc eco_clearance {layer} {
  return [dict get {M2 20 M3 40 M4 40 M5 50 M6 50} $layer]
}

# Every signal wire and via of the routed tile by layer, bucketed on a 1 um
# grid, as {x0 y0 x1 y1 net}
proc eco_wire_index {block} {
  set index [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
        for {set bx [expr {[$shape xMin] / 1000}]} {$bx <= [$shape xMax] / 1000} {incr bx} {
          for {set by [expr {[$shape yMin] / 1000}]} {$by <= [$shape yMax] / 1000} {incr by} {
            foreach layer $layers {
              dict lappend index [list $bx $by $layer] $box
            }
          }
        }
      }
    }
  }
  return $index
}

# Whether a box on a layer comes within the layer's clearance of a signal
# wire or via
proc eco_wire_near {index layer x0 y0 x1 y1} {
  set clear [eco_clearance $layer]
  set x0 [expr {$x0 - $clear}]
  set y0 [expr {$y0 - $clear}]
  set x1 [expr {$x1 + $clear}]
  set y1 [expr {$y1 + $clear}]
  for {set bx [expr {$x0 / 1000}]} {$bx <= $x1 / 1000} {incr bx} {
    for {set by [expr {$y0 / 1000}]} {$by <= $y1 / 1000} {incr by} {
      if {![dict exists $index [list $bx $by $layer]]} continue
      foreach box [dict get $index [list $bx $by $layer]] {
        lassign $box sx0 sy0 sx1 sy1
        if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# ===========================================================================
# Hot spots and straps
# ===========================================================================

# Each hot pin lies in one window of its net's grid, between two M5 straps
# and two M6 straps. One M5 strap is added in each window that holds a hot
# pin, through the hottest pin, with a via stack on every rail of the net
# that it crosses and a via to both M6 straps.
proc eco_add_straps {block rail hot_pins phase pins wires} {
  set tech   [ord::get_db_tech]
  set net    [$block findNet $rail]
  set straps [eco_grid_boxes $net M5 STRIPE]
  set tops   [eco_grid_boxes $net M6 STRIPE]
  set rails  [eco_grid_boxes $net M2 FOLLOWPIN]
  set others [eco_grid_boxes [$block findNet [expr {$rail eq "VDD" ? "VSS" : "VDD"}]] M5 STRIPE]
  set core_x0 [[$block getCoreArea] xMin]
  set core_x1 [[$block getCoreArea] xMax]

  # Windows and their hottest pins
  set windows [dict create]
  foreach pin $hot_pins {
    lassign $pin drop x y name
    set left  {}
    set right {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} continue
      set centre [expr {($x0 + $x1) / 2}]
      if {$centre <= $x && ($left eq "" || $centre > [lindex $left 0])} { set left [list $centre $strap] }
      if {$centre > $x && ($right eq "" || $centre < [lindex $right 0])} { set right [list $centre $strap] }
    }
    # Beyond the last strap of a row the core's edge bounds the window, and
    # the strap on the other side serves as the model for the new one.
    set model [lindex [expr {$left ne "" ? $left : $right}] 1]
    if {$left eq "" && $right ne ""} {
      lassign $model x0 y0 x1 y1
      set left [list $core_x0 [list $core_x0 $y0 $core_x0 $y1]]
    } elseif {$right eq "" && $left ne ""} {
      lassign $model x0 y0 x1 y1
      set right [list $core_x1 [list $core_x1 $y0 $core_x1 $y1]]
    }
    set below {}
    set above {}
    foreach top $tops {
      lassign $top x0 y0 x1 y1
      if {$x < $x0 || $x > $x1} continue
      set centre [expr {($y0 + $y1) / 2}]
      if {$centre <= $y && ($below eq "" || $centre > [lindex $below 0])} { set below [list $centre $top] }
      if {$centre > $y && ($above eq "" || $centre < [lindex $above 0])} { set above [list $centre $top] }
    }
    if {$left eq "" || $right eq "" || $below eq "" || $above eq ""} {
      utl::warn FLW 990 "$rail pin of $name at ([eco_um $x], [eco_um $y]) lies outside every grid window."
      continue
    }
    set key [list [lindex $left 0] [lindex $below 0]]
    if {![dict exists $windows $key] || $drop > [lindex [dict get $windows $key] 0]} {
      dict set windows $key [list $drop $x $y $name [lindex $left 1] [lindex $right 1] [lindex $below 1] [lindex $above 1] \
        $model]
    }
  }

  set swires {}
  set added {}
  dict for {key window} $windows {
    lassign $window drop x y name left right below above model

    # The new strap keeps the grid's track phase and stays clear of the
    # straps of both nets on either side. Of the places near the hot pin,
    # the one whose stacks land beside the fewest access points is taken.
    set left_x [expr {([lindex $left 0] + [lindex $left 2]) / 2}]
    set right_x [expr {([lindex $right 0] + [lindex $right 2]) / 2}]
    set y0 [lindex $below 1]
    set y1 [lindex $above 3]
    set window_rails {}
    foreach rail_box $rails {
      lassign $rail_box rx0 ry0 rx1 ry1
      set rail_y [expr {($ry0 + $ry1) / 2}]
      if {$rail_y >= $y0 && $rail_y <= $y1} {
        lappend window_rails $rail_box
      }
    }
    set footprint [eco_stack_footprint [eco_stack_template $net $model [lindex $window_rails 0]]]
    set model_x [expr {([lindex $model 0] + [lindex $model 2]) / 2}]
    set start [expr {$model_x + round(double($x - $model_x) / $phase) * $phase}]
    set clear [expr {4 * $phase}]
    set best {}
    set steps {0}
    for {set step 1} {$step * $phase < $right_x - $left_x} {incr step} {
      lappend steps $step -$step
    }
    foreach step $steps {
      set candidate [expr {$start + $step * $phase}]
      if {$candidate - $left_x < $clear || $right_x - $candidate < $clear} continue
      set ok 1
      foreach other [concat $others $added] {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 < $y0 || $oy0 > $y1} continue
        if {abs($candidate - ($ox0 + $ox1) / 2) < $clear} { set ok 0 }
      }
      if {!$ok} continue

      # The strap and its M6 vias must clear every signal wire, so that no
      # routed net has to move for it.
      set half [expr {([lindex $model 2] - [lindex $model 0]) / 2}]
      if {[eco_wire_near $wires M5 [expr {$candidate - $half}] $y0 [expr {$candidate + $half}] $y1]} continue
      if {[eco_wire_near $wires M6 [expr {$candidate - $half}] [lindex $below 1] [expr {$candidate + $half}] [lindex $below 3]] \
          || [eco_wire_near $wires M6 [expr {$candidate - $half}] [lindex $above 1] [expr {$candidate + $half}] [lindex $above 3]]} continue

      # A stack goes on each rail where it clears the signal wires and the
      # access points.
      set free {}
      foreach rail_box $window_rails {
        lassign $rail_box rx0 ry0 rx1 ry1
        set rail_y [expr {($ry0 + $ry1) / 2}]
        if {$candidate < $rx0 || $candidate > $rx1} continue
        if {[eco_access_near $pins $candidate $rail_y]} continue
        set blocked 0
        foreach part $footprint {
          lassign $part layer fx0 fy0 fx1 fy1
          if {[eco_wire_near $wires $layer [expr {$candidate + $fx0}] [expr {$rail_y + $fy0}] \
                [expr {$candidate + $fx1}] [expr {$rail_y + $fy1}]]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          lappend free $rail_y
        }
      }
      # A stack on the hot pin's own rail outweighs all others, because the
      # rails of one net meet only at the straps, so a stack on another rail
      # leaves the hot pin's drop as it was. Stacks on the rails next to it
      # count double.
      set score 0
      foreach rail_y $free {
        incr score [expr {abs($rail_y - $y) < 135 ? 1000 : abs($rail_y - $y) < 1100 ? 2 : 1}]
      }
      if {$best eq "" || $score > [lindex $best 2]} {
        set best [list $candidate $free $score]
      }
    }
    if {$best eq "" || [llength [lindex $best 1]] < 1} {
      utl::warn FLW 991 "No room for a $rail strap near ([eco_um $x], [eco_um $y])."
      continue
    }
    lassign $best strap_x free_rails score
    set swire [odb::dbSWire_create $net ROUTED]
    lappend swires $swire

    # Strap from M6 to M6, the same width as the grid's
    set half [expr {([lindex $model 2] - [lindex $model 0]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer M5] [expr {$strap_x - $half}] $y0 [expr {$strap_x + $half}] $y1 STRIPE
    lappend added [list [expr {$strap_x - $half}] $y0 [expr {$strap_x + $half}] $y1]
    set top_via [eco_top_via $net $model]
    foreach top [list $below $above] {
      odb::dbSBox_create $swire $top_via $strap_x [expr {([lindex $top 1] + [lindex $top 3]) / 2}] STRIPE
    }

    # Via stacks, copied from the model strap's own stack on each rail. A
    # stack beside an access point is left out, because the route keeps
    # the routed tile's access points (see eco_route).
    set stacks 0
    foreach rail_box $window_rails {
      lassign $rail_box rx0 ry0 rx1 ry1
      set rail_y [expr {($ry0 + $ry1) / 2}]
      if {$rail_y ni $free_rails} continue
      set template [eco_stack_template $net $model $rail_box]
      if {[llength [lsearch -all -index 0 $template via]] != 3} {
        error "eco.tcl: the $rail stack at ([eco_um $model_x], [eco_um $rail_y]) is not three vias"
      }
      foreach part $template {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind via via_dx via_dy
          odb::dbSBox_create $swire $via [expr {$strap_x + $via_dx}] [expr {$rail_y + $via_dy}] STRIPE
        } else {
          lassign $part kind layer sx0 sy0 sx1 sy1 type
          odb::dbSBox_create $swire $layer [expr {$strap_x + $sx0}] [expr {$rail_y + $sy0}] \
            [expr {$strap_x + $sx1}] [expr {$rail_y + $sy1}] $type
        }
      }
      incr stacks
    }
    puts [format "eco: %s strap at x %s um, y %s to %s um, %d stacks of %d rails, for %.3f mV at (%s, %s) %s" \
      $rail [eco_um $strap_x] [eco_um $y0] [eco_um $y1] $stacks [llength $window_rails] \
      [expr {$drop / 1000.0}] [eco_um $x] [eco_um $y] $name]
  }
  return $swires
}

# ===========================================================================
# Clock spreading
# ===========================================================================

# Clock buffers and inverters that drive a net, from the tree's levels
proc eco_clock_drivers {block} {
  set drivers [dict create]
  foreach entry [tile_clock_levels $block] {
    set inst [lindex $entry 1]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driving 1
      }
    }
    if {$driving} {
      dict set drivers [$inst getName] $inst
    }
  }
  # By name, so that the clusters and their moves come out the same in
  # every session
  return [lmap name [lsort [dict keys $drivers]] {dict get $drivers $name}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells by row, as {x0 x1 inst}, for the ECO's own placement of the moved
# clock drivers
proc eco_occupancy {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# The free origin in the cell's own row nearest to centring it on a strap
# pair, at which none of its access points comes within reach of the pair's
# stacks (as eco_access_near reads it, from straps 96 nm either side of the
# pair's middle). The route keeps the routed tile's access points, so a cell
# may stand under the pair as long as these stay clear. Steps are whole
# multiples of the site and the M1 pitch, so the cell keeps its access
# points on the tracks. The fillers and decaps are out of the rows by then,
# so their sites count as free.
proc eco_clear_origin {inst target step rows} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set points {}
  foreach point [eco_access_points $inst] {
    lassign $point px py
    if {abs($py - $y) < 60 || abs($py - [$box yMax]) < 60} {
      lappend points [expr {$px - $x}]
    }
  }
  set row_box {}
  foreach row [[$inst getBlock] getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == $y && [$candidate xMin] <= $x && [$candidate xMax] >= $x + $width} {
      set row_box $candidate
    }
  }
  if {$row_box eq ""} {
    return $x
  }
  set ideal [expr {round(double($target - $width / 2 - $x) / $step)}]
  set others [dict get $rows $y]
  for {set distance 0} {$distance <= 40} {incr distance} {
    foreach k [lsort -unique [list [expr {$ideal + $distance}] [expr {$ideal - $distance}]]] {
      set origin [expr {$x + $k * $step}]
      if {$origin < [$row_box xMin] || $origin + $width > [$row_box xMax]} continue
      set clear 1
      foreach point $points {
        if {abs($origin + $point - $target) < 96 + 120} { set clear 0 }
      }
      foreach other $others {
        lassign $other x0 x1 cell
        if {$cell ne $inst && $origin < $x1 && $origin + $width > $x0} { set clear 0 }
      }
      if {$clear} {
        return $origin
      }
    }
  }
  return $x
}

# Clusters of clock drivers closer than ECO_CLUSTER_UM to each other, at a
# hot pin or near the notch's inner corner, are split between the strap
# pairs on either side, so no two share one stretch of rail.
proc eco_spread_clock {block hot_names} {
  set dbu     [$block getDefUnits]
  set reach   [expr {round($::env(ECO_CLUSTER_UM) * $dbu)}]
  set near    [expr {round($::env(ECO_CORNER_UM) * $dbu)}]
  lassign [tile_inner_corner $block] corner_x corner_y
  set drivers [eco_clock_drivers $block]
  set site    [[[lindex [$block getRows] 0] getSite] getWidth]
  set pitch   [[[ord::get_db_tech] findLayer M1] getPitch]
  set step    [expr {$site * $pitch / [eco_gcd $site $pitch]}]
  set rows    [eco_occupancy $block]
  set straps  [eco_grid_boxes [$block findNet VDD] M5 STRIPE]
  set partners [eco_grid_boxes [$block findNet VSS] M5 STRIPE]

  # Single-linkage clusters
  set count [llength $drivers]
  for {set i 0} {$i < $count} {incr i} { set group($i) $i }
  proc eco_root {array_name i} {
    upvar $array_name group
    while {$group($i) != $i} { set i $group($i) }
    return $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [eco_centre [lindex $drivers $i]] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [eco_centre [lindex $drivers $j]] xj yj
      if {abs($xi - $xj) < $reach && abs($yi - $yj) < $reach && hypot($xi - $xj, $yi - $yj) < $reach} {
        set group([eco_root group $i]) [eco_root group $j]
      }
    }
  }
  set clusters [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend clusters [eco_root group $i] [lindex $drivers $i]
  }

  set moved {}
  set spread 0
  set lone 0
  dict for {root members} $clusters {
    # A lone driver moves only if its own pin is hot.
    if {[llength $members] < 2
        && ![dict exists $hot_names [string map {\\ {}} [[lindex $members 0] getName]]]} continue
    set hot 0
    set at_corner 0
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [eco_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      if {[dict exists $hot_names [string map {\\ {}} [$inst getName]]]} { set hot 1 }
      if {hypot($x - $corner_x, $y - $corner_y) < $near} { set at_corner 1 }
    }
    if {!$hot && !$at_corner} continue
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]

    # Strap pairs left and right of the cluster: the middle of a VDD strap
    # and the VSS strap beside it
    set left {}
    set right {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$centre_y < $y0 || $centre_y > $y1} continue
      set x [expr {($x0 + $x1) / 2}]
      foreach partner $partners {
        lassign $partner px0 py0 px1 py1
        set partner_x [expr {($px0 + $px1) / 2}]
        if {abs($partner_x - $x) < 500 && $centre_y >= $py0 && $centre_y <= $py1} {
          set x [expr {($x + $partner_x) / 2}]
          break
        }
      }
      if {$x <= $centre_x && ($left eq "" || $x > $left)} { set left $x }
      if {$x > $centre_x && ($right eq "" || $x < $right)} { set right $x }
    }
    if {$left eq "" || $right eq ""} continue
    set targets [expr {$centre_x - $left <= $right - $centre_x ? [list $left $right] : [list $right $left]}]

    if {[llength $members] > 1} {
      incr spread
    } else {
      incr lone
    }
    set index 0
    foreach inst [lsort -command {apply {{a b} {
        expr {[lindex [eco_centre $a] 1] - [lindex [eco_centre $b] 1]}}}} $members] {
      set first [lindex $targets [expr {$index % 2}]]
      set second [lindex $targets [expr {($index + 1) % 2}]]
      incr index
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]

      # A driver moves only to a place at least 0.5 um nearer to a strap
      # pair than its own, because one left midway between two pairs draws
      # its current through 2 to 3 um of rail, and a shorter move can take
      # it away from a stack that the ECO adds on its rail.
      set gap [expr {min(abs($x + $width / 2 - $left), abs($x + $width / 2 - $right))}]
      set new_x $x
      foreach target [list $first $second] {
        set origin [eco_clear_origin $inst $target $step $rows]
        set centre [expr {$origin + $width / 2}]
        if {min(abs($centre - $left), abs($centre - $right)) <= $gap - 500} {
          set new_x $origin
          break
        }
      }
      if {$new_x == $x} {
        puts [format "eco: clock %s stays at x %s um, no free place nearer to a strap pair" [$inst getName] \
          [eco_um [expr {$x + $width / 2}]]]
        continue
      }
      $inst setLocation $new_x $y
      set kept {}
      foreach other [dict get $rows $y] {
        if {[lindex $other 2] ne $inst} { lappend kept $other }
      }
      dict set rows $y [lappend kept [list $new_x [expr {$new_x + $width}] $inst]]
      lappend moved $inst
      puts [format "eco: clock %s %s from x %s to %s um at y %s um%s" [$inst getName] \
        [[$inst getMaster] getName] [eco_um [expr {$x + $width / 2}]] [eco_um [expr {$new_x + $width / 2}]] [eco_um $y] \
        [expr {$at_corner ? ", near the inner corner" : ""}]]
    }
  }
  puts "eco: $spread clock clusters spread, $lone lone hot drivers, [llength $moved] drivers moved"
  return $moved
}

# ===========================================================================
# Signal wires in the way
# ===========================================================================

# Signal nets with a wire or via on the layers of the new grid shapes, within
# the layer's clearance of them, as a dict from each special wire to its
# nets. Shapes are bucketed on a 2 um grid.
proc eco_blocked_nets {block swires} {
  set bin 2000
  set buckets [dict create]
  set blocked [dict create]
  foreach swire $swires {
    dict set blocked $swire {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni {M2 M3 M4 M5 M6}} continue
        set bloat [eco_clearance $layer]
        set x0 [expr {[$box xMin] - $bloat}]
        set y0 [expr {[$box yMin] - $bloat}]
        set x1 [expr {[$box xMax] + $bloat}]
        set y1 [expr {[$box yMax] + $bloat}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend buckets [list $bx $by $layer] [list $x0 $y0 $x1 $y1 $swire]
          }
        }
      }
    }
  }

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hits [dict create]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin} {incr by} {
            foreach layer $layers {
              if {![dict exists $buckets [list $bx $by $layer]]} continue
              foreach box [dict get $buckets [list $bx $by $layer]] {
                lassign $box x0 y0 x1 y1 swire
                if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
                  dict set hits $swire 1
                }
              }
            }
          }
        }
      }
    }
    foreach swire [dict keys $hits] {
      dict lappend blocked $swire $net
    }
  }
  return $blocked
}

# ===========================================================================
# Steps
# ===========================================================================

proc eco_load {} {
  read_db $::env(ECO_IN)
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built 1
  source $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
}

proc eco_route {block nets access} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose

  # With access "kept" the router takes the access points that the routed
  # tile was routed with. Computed afresh among the routed wires, they left
  # a flop's pin with none, and the route stopped when it ripped up that
  # pin's net (DRT-1231). New cells need them computed.
  set options [expr {$access eq "kept" ? "-no_pin_access" : ""}]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(ECO_STEP)_drc.rpt -droute_end_iter 64 \
    {*}$options -verbose 1
}

proc eco_fill {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "eco.tcl: check_placement found $violations violations"
  }
}

proc eco_check_placement {} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "eco.tcl: check_placement found $violations violations"
  }
  global_connect
}

# Only the cells listed stay free; the legalizer moves nothing else.
proc eco_legalize {block free} {
  set names [dict create]
  foreach inst $free {
    dict set names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "eco.tcl: check_placement found $violations violations"
  }
  global_connect
}

proc eco_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Nets of the pins on which an earlier session of this step stopped with
# DRT-1231, one pin a line as the router printed it
proc eco_listed_nets {block} {
  set nets {}
  if {![info exists ::env(ECO_REROUTE)] || ![file exists $::env(ECO_REROUTE)]} {
    return $nets
  }
  set file [open $::env(ECO_REROUTE)]
  foreach pin [split [string trim [read $file]] \n] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set term [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
      close $file
      error "eco.tcl: $::env(ECO_REROUTE): no net on the pin $pin"
    }
    set net [[$inst findITerm $term] getNet]
    puts "eco: [$net getName] routed again for DRT-1231 at $pin"
    lappend nets $net
  }
  close $file
  return $nets
}

proc eco_routing_setup {} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# ===========================================================================
# Straps and spreading
# ===========================================================================

proc eco_edit {} {
  eco_load
  set block [ord::get_db_block]
  set supply $::env(ECO_SUPPLY)

  # Hot pins: above a fraction of the worst drop of either rail
  set maps [dict create]
  set worst 0
  foreach rail {VDD VSS} {
    dict set maps $rail [lsort -integer -decreasing -index 0 [eco_read_map $rail $supply]]
    set worst [expr {max($worst, [lindex [dict get $maps $rail] 0 0])}]
  }
  set threshold [expr {round($::env(ECO_HOT_FRACTION) * $worst)}]
  puts [format "eco: worst drop %.3f mV, hot above %.3f mV" [expr {$worst / 1000.0}] [expr {$threshold / 1000.0}]]
  set hot_names [dict create]
  set hot_pins [dict create]
  foreach rail {VDD VSS} {
    set pins {}
    foreach point [dict get $maps $rail] {
      if {[lindex $point 0] <= $threshold} break
      lappend pins $point
      dict set hot_names [lindex $point 3] 1
    }
    dict set hot_pins $rail $pins
    puts "eco: $rail [llength $pins] hot pins"
  }

  remove_fillers
  eco_routing_setup

  # The M5 straps' track phase: a common multiple of the M3 and M5 pitches,
  # so that the copied stacks sit on the tracks as the grid's own do.
  set tech [ord::get_db_tech]
  set m3 [[$tech findLayer M3] getPitch]
  set m5 [[$tech findLayer M5] getPitch]
  set phase [expr {$m3 * $m5 / [eco_gcd $m3 $m5]}]

  # Clock drivers move first, to the grid's own strap pairs, so that the
  # new stacks also keep clear of their pins.
  set moved {}
  if {$::env(ECO_MOVE_CLOCK)} {
    set moved [eco_spread_clock $block $hot_names]
  }
  eco_check_placement

  set pins [eco_access_index $block]
  set wires [eco_wire_index $block]
  set swires {}
  foreach rail {VDD VSS} {
    lappend swires {*}[eco_add_straps $block $rail [dict get $hot_pins $rail] $phase $pins $wires]
  }

  # A strap that still comes near a routed wire is taken out again, so
  # that only the moved drivers' nets are routed.
  set kept {}
  dict for {swire nets} [eco_blocked_nets $block $swires] {
    if {[llength $nets]} {
      odb::dbSWire_destroy $swire
    } else {
      lappend kept $swire
    }
  }
  puts "eco: [llength $kept] straps added, [expr {[llength $swires] - [llength $kept]}] taken out again"

  set nets [lsort -unique [concat [eco_nets_of $moved] [eco_listed_nets $block]]]
  puts "eco: [llength $nets] nets routed again"
  if {[llength $nets]} {
    eco_route $block $nets kept
  }
  eco_fill
  write_db $::env(ECO_OUT)
}

proc eco_gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# ===========================================================================
# Timing repair
# ===========================================================================

proc eco_repair {} {
  eco_load
  set block [ord::get_db_block]

  # The timer reads the extraction only through a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUT)].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [format "eco: before repair, setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }

  remove_fillers
  eco_routing_setup
  set_dont_use $::env(DONT_USE_CELLS)
  # Setup is repaired by Vt swaps, which keep every cell's footprint, and by
  # buffers, so no cell of the frozen tile has to move.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap,buffer -skip_pin_swap \
    -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # New cells take the ECO's prefix, so the frozen comparison can name them.
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      $inst rename eco_$name
      lappend changed $inst
    } elseif {[dict get $before $name] ne [$inst getMaster]} {
      if {[[dict get $before $name] getWidth] != [[$inst getMaster] getWidth]} {
        error "eco.tcl: $name changed its width in the repair"
      }
      incr swapped
    }
  }
  puts "eco: [llength $changed] cells added, $swapped swapped to another Vt"
  write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc

  # Extraction rewrites the routed wires in the session's database, and 5
  # M2 pieces of that rewrite were missing from the GDS (tile-eco-5). A
  # repair that changed nothing therefore passes the routed database on
  # as it was read.
  if {![llength $changed] && !$swapped} {
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    return
  }
  if {[llength $changed]} {
    eco_legalize $block $changed
    eco_route $block [lsort -unique [concat [eco_nets_of $changed] [eco_listed_nets $block]]] computed
  }
  eco_fill
  write_db $::env(ECO_OUT)
}

switch -- $::env(ECO_STEP) {
  edit    {eco_edit}
  repair  {eco_repair}
  default {error "eco.tcl: ECO_STEP $::env(ECO_STEP) is neither edit nor repair"}
}
