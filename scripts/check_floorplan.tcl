# ===========================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ===========================================================================

# openroad -exit scripts/check_floorplan.tcl with CHECK_LEVEL (tile or top),
# CHECK_STAGE (floorplan or place), CHECK_ODB and CHECK_CONFIG (the level's
# config.mk) in the environment, and CHECK_BREAK=1 for the top's negative
# run. A fault whose key stands in signoff/pending is printed as open and
# does not fail the check.
set level  $::env(CHECK_LEVEL)
set stage  $::env(CHECK_STAGE)
set config $::env(CHECK_CONFIG)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}
set open_items {}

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

proc um {value} {
  return [expr {$value / double($::dbu)}]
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

proc fault_count {} {
  return [expr {[llength $::faults] + [llength $::open_items]}]
}

proc config_value {name} {
  set handle [open $::config]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $text -> value]} {
    fault "$name is not set in $::config"
    return ""
  }
  return $value
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# ===========================================================================
# Negative run
# ===========================================================================

# CHECK_BREAK=1 spoils a top database in memory with one fault for each
# group of targets, and the check must then fail on each.
if {$level eq "top" && [info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    switch -glob $name {
      *column*1*row*0*u_tile { set shifted_tile $inst }
      *column*2*row*1*u_tile { set turned_tile $inst }
      *column*3*row*1*u_tile { set raised_tile $inst }
      *column*0*u_sram       { set turned_bank $inst }
    }
  }

  foreach inst [list $shifted_tile $turned_tile $raised_tile $turned_bank] {
    $inst setPlacementStatus PLACED
  }
  lassign [$shifted_tile getLocation] x y
  $shifted_tile setLocation [expr {$x + $dbu}] $y
  $turned_tile setOrient R0
  lassign [$raised_tile getLocation] x y
  $raised_tile setLocation $x [expr {$y + $dbu}]
  $turned_bank setOrient MY
  puts "NOTE  negative run: [$shifted_tile getName] 1 um east, [$turned_tile getName] R0,\
 [$raised_tile getName] 1 um north, [$turned_bank getName] MY"

  # A signal pin and a signal stripe on M8, an off-grid VSS strap on M9
  set m8 [[ord::get_db_tech] findLayer M8]
  set m9 [[ord::get_db_tech] findLayer M9]
  set port [$block findBTerm adc_valid]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set die_top [[$block getDieArea] yMax]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $m8 [expr {200 * $dbu}] [expr {$die_top - $dbu}] [expr {201 * $dbu}] $die_top
  $pin setPlacementStatus PLACED
  set stripe [odb::dbSWire_create [[$block findBTerm det_valid] getNet] ROUTED]
  odb::dbSBox_create $stripe $m8 [expr {300 * $dbu}] [expr {20 * $dbu}] [expr {310 * $dbu}] [expr {21 * $dbu}] STRIPE
  set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $strap $m9 [expr {100 * $dbu}] 0 [expr {101 * $dbu}] [expr {50 * $dbu}] STRIPE
  puts "NOTE  negative run: adc_valid on M8 at the north edge, an M8 stripe on det_valid's net, a VSS strap at x 100.5 um"

  # A result port below cavity 3 and a result net routed on M8
  set port [$block findBTerm "det_data\[0\]"]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set shape [list [$box xMin] [expr {50 * $dbu}] [$box xMax] [expr {50 * $dbu + [$box getDY]}]]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer {*}$shape
  $pin setPlacementStatus PLACED
  set wire [odb::dbWire_create [$port getNet]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m8 ROUTED
  $encoder addPoint [expr {380 * $dbu}] [expr {150 * $dbu}]
  $encoder addPoint [expr {400 * $dbu}] [expr {150 * $dbu}]
  $encoder end
  puts "NOTE  negative run: det_data\[0\] at y 50 um on the east edge and routed on M8"

  # A broken chain and a plain flop
  set chain_pin [lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0]
  $chain_pin disconnect
  odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] negative_plain_flop
  puts "NOTE  negative run: [[$chain_pin getInst] getName]/[[$chain_pin getMTerm] getName] cut from scan_in\[0\], a plain flop added"
}

# ===========================================================================
# Shared: routing layers, Vt share, scan flops
# ===========================================================================

set top_layer [dict get {tile M6 top M7} $level]
set configured [config_value MAX_ROUTING_LAYER]
if {$configured ne $top_layer} {
  fault "MAX_ROUTING_LAYER is $configured, not $top_layer"
} else {
  pass "signals routed up to $top_layer"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer]} {
        fault "port [$bterm getName] has a pin on $layer"
      }
    }
  }
}

set logic 0
set slvt 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^DFF} $name]} {
    lappend plain_flops [$inst getName]
  }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
if {$share > 35.0} {
  fault [format "SLVT share %.1f%% is over 35%%" $share] ${level}_slvt_share
} else {
  pass [format "SLVT share %.1f%% of %d cells" $share $logic]
}

# Only synchronizer first stages, which no chain may end on, and the reset
# synchronizers, whose flops clear asynchronously, stay off the chains.
set unscanned {}
foreach name $plain_flops {
  if {![regexp {stage1_q|reset_sync} $name]} {
    lappend unscanned $name
  }
}
if {[llength $unscanned]} {
  fault "[llength $unscanned] flops are not scan flops: [lrange $unscanned 0 4]"
} else {
  pass "every flop is a scan flop but [llength $plain_flops] synchronizer and reset synchronizer flops"
}

# ===========================================================================
# Tile: L outline, notch, utilization, pins
# ===========================================================================

proc check_tile {} {
  set block $::block
  set points [[$block getDieAreaPolygon] getPoints]
  set xs {}
  set ys {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend xs [um [[$points get $i] getX]]
    lappend ys [um [[$points get $i] getY]]
  }
  if {[lindex $xs 0] == [lindex $xs end] && [lindex $ys 0] == [lindex $ys end]} {
    set xs [lrange $xs 0 end-1]
    set ys [lrange $ys 0 end-1]
  }
  if {[llength $xs] != 6} {
    fault "the die has [llength $xs] corners, not the 6 of an L"
    return
  }
  set right [tcl::mathfunc::max {*}$xs]
  set top   [tcl::mathfunc::max {*}$ys]
  set width  [expr {$right - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {$top - [tcl::mathfunc::min {*}$ys]}]

  # The notch takes the north-east corner, where the spine edge meets the
  # east side.
  set notch_x {}
  set notch_y {}
  foreach x $xs y $ys {
    if {$x == $right && $y == $top} {
      fault "the north-east corner is not notched"
      return
    }
    if {$x != $right && $y != $top && $x > 0 && $y > 0} {
      set notch_x $x
      set notch_y $y
    }
  }
  set notch_area [expr {($right - $notch_x) * ($top - $notch_y)}]
  set l_area [expr {$width * $height - $notch_area}]
  pass [format "L outline %.0f x %.0f um, notch %.0f x %.0f um (%.0f%% of the box)" \
    $width $height [expr {$right - $notch_x}] [expr {$top - $notch_y}] [expr {100.0 * $notch_area / ($width * $height)}]]

  # The tile height plus half the 12 um spine lies on a 25 um bump line.
  set spine_line [expr {$height + 6}]
  if {abs($spine_line / 25.0 - round($spine_line / 25.0)) > 1e-6} {
    fault "tile height plus half the spine, $spine_line um, is off the 25 um bump lines"
  }
  if {$width > 88.0} {
    fault "tile width $width um leaves less than a 12 um channel on the 100 um pitch"
  }

  # Starting utilization: the synthesized cells with scan flops over the L,
  # judged on the floorplan before placement adds buffers.
  if {$::stage ne "floorplan"} {
    set utilization_judged 0
  } else {
    set utilization_judged 1
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $l_area}]
  if {!$utilization_judged} {
    puts [format "NOTE  utilization %.1f%% of the L after placement, not judged" $utilization]
  } elseif {$utilization < 54.0 || $utilization > 58.0} {
    fault [format "starting utilization %.1f%% of the L is outside 56%% +/- 2" $utilization] tile_starting_utilization
  } else {
    pass [format "starting utilization %.1f%% of the L (%.0f of %.0f um2)" $utilization $area $l_area]
  }

  # Keep-out: no cell in the notch
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $notch_x + 1e-6 && [um [$box yMax]] > $notch_y + 1e-6} {
      incr inside
    }
  }
  if {$inside} {
    fault "$inside instances reach into the notch"
  } else {
    pass "the notch holds no instance"
  }

  # Every signal port on the arm's spine edge, broadcast inputs west of results
  set west_results 1e9
  set east_inputs -1e9
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [$box yMax]]
    if {abs($y - $top) > 1e-3 || $x > $notch_x} {
      fault "port [$bterm getName] is not on the arm's spine edge"
    }
    if {[string match bc_* [$bterm getName]]} {
      set east_inputs [expr {max($east_inputs, $x)}]
    }
    if {[string match res_* [$bterm getName]]} {
      set west_results [expr {min($west_results, $x)}]
    }
  }
  if {$east_inputs >= $west_results} {
    fault "broadcast inputs reach east of the first result output"
  } else {
    pass "ports on the spine edge of the arm, broadcast inputs west, results east"
  }
}

# ===========================================================================
# Top: tiles on the bump grid, channels, banks, pin edges, chains
# ===========================================================================

source flow/top/tile_shape.tcl

proc check_top {} {
  set block $::block
  set die [$block getDieArea]
  set die_left   [um [$die xMin]]
  set die_bottom [um [$die yMin]]
  set die_right  [um [$die xMax]]
  set die_top    [um [$die yMax]]

  set tiles {}
  set banks {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      acq_tile       { lappend tiles $inst }
      fakeram_256x64 { lappend banks $inst }
    }
  }
  if {[llength $tiles] != 8 || [llength $banks] != 4} {
    fault "[llength $tiles] tiles and [llength $banks] banks, not 8 and 4"
    return
  }

  # Bump origin
  # The M9 straps lie under the bump columns, so the westmost VDD strap
  # gives the origin's x. Its y is the engine's south edge.
  set strap_x {VDD {} VSS {}}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9" || [$wire getDX] >= [$wire getDY]} {
          continue
        }
        dict lappend strap_x [expr {[$net getSigType] eq "POWER" ? "VDD" : "VSS"}] \
          [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  if {![llength [dict get $strap_x VDD]] || ![llength [dict get $strap_x VSS]]} {
    fault "no M9 straps of both supplies, so no bump origin"
    return
  }
  set bump_x [tcl::mathfunc::min {*}[dict get $strap_x VDD]]
  set bump_y $die_bottom
  set before [fault_count]
  foreach {rail offset} {VDD 0.0 VSS 25.0} {
    foreach x [lsort -real -unique [dict get $strap_x $rail]] {
      set steps [expr {($x - $bump_x - $offset) / 50.0}]
      if {abs($steps - round($steps)) > 1e-6} {
        fault "$rail M9 strap at x $x um is not under a $rail bump column"
      }
    }
  }
  if {[fault_count] == $before} {
    pass [format "M9 straps under the bump columns, bump origin (%.3f, %.3f) um" $bump_x $bump_y]
  }

  # Rows and mirroring
  # A tile's own origin is its box's south-west corner in R0 and its
  # north-west corner in MX.
  set before [fault_count]
  set middle [expr {($die_bottom + $die_top) / 2}]
  set south {}
  set north {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[um [expr {([$box yMin] + [$box yMax]) / 2}]] < $middle} {
      lappend south $inst
      set wanted R0
    } else {
      lappend north $inst
      set wanted MX
    }
    if {[$inst getOrient] ne $wanted} {
      fault "tile [$inst getName] in the [expr {$wanted eq "R0" ? "south" : "north"}] row is [$inst getOrient], not $wanted"
    }
  }
  if {[llength $south] != 4 || [llength $north] != 4} {
    fault "[llength $south] tiles in the south row and [llength $north] in the north row, not 4 and 4"
    return
  }
  set spine_low  [tcl::mathfunc::max {*}[lmap inst $south {um [[$inst getBBox] yMax]}]]
  set spine_high [tcl::mathfunc::min {*}[lmap inst $north {um [[$inst getBBox] yMin]}]]
  set spine_centre [expr {($spine_low + $spine_high) / 2}]

  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set origin [list [um [$box xMin]] [um [$box yMax]]]
    } else {
      set origin [list [um [$box xMin]] [um [$box yMin]]]
    }
    lassign $origin x y
    foreach offset [list [expr {$x - $bump_x}] [expr {$y - $bump_y}]] {
      if {abs($offset / 50.0 - round($offset / 50.0)) > 1e-6} {
        fault [format "tile %s has its origin at (%.3f, %.3f) um, off the 50 um bump pitch" [$inst getName] $x $y]
        break
      }
    }
  }

  set columns {}
  set spine 0.0
  foreach inst $south {
    set box [$inst getBBox]
    set twin ""
    foreach other $north {
      set other_box [$other getBBox]
      if {[$other_box xMin] == [$box xMin] && [$other_box xMax] == [$box xMax]} {
        set twin $other
      }
    }
    if {$twin eq "" || [$twin getMaster] ne [$inst getMaster]} {
      fault "tile [$inst getName] has no mirror image in the north row"
      continue
    }
    set mirrored_bottom [expr {2 * $spine_centre - [um [$box yMax]]}]
    if {abs([um [[$twin getBBox] yMin]] - $mirrored_bottom) > 1e-6} {
      fault "tile [$twin getName] is not the mirror image of [$inst getName] across the spine"
    }
    set spine [expr {max($spine, [um [[$twin getBBox] yMin]] - [um [$box yMax]])}]
    lappend columns [list [um [$box xMin]] [um [$box xMax]] $inst $twin]
  }
  set columns [lsort -real -index 0 $columns]
  if {[fault_count] == $before} {
    pass "south row R0, north row MX mirrored across the spine, every origin on the 50 um bump pitch"
  }

  set before [fault_count]
  if {$spine_high <= $spine_low || $spine > 12.0 + 1e-6} {
    fault [format "the spine is up to %.3f um high between columns, not above 0 and at most 12" $spine]
  }
  set centre_steps [expr {($spine_centre - $bump_y) / 25.0}]
  if {abs($centre_steps - round($centre_steps)) > 1e-6} {
    fault [format "the spine's centre line at y %.3f um is off the 25 um bump lines" $spine_centre]
  }

  # Channels, the outer two included
  set edges [list $die_left]
  foreach column $columns {
    lappend edges [lindex $column 0] [lindex $column 1]
  }
  lappend edges $die_right
  set widest 0.0
  foreach {west east} $edges {
    set channel [expr {$east - $west}]
    set widest [expr {max($widest, $channel)}]
    if {$channel < -1e-6 || $channel > 12.0 + 1e-6} {
      fault [format "channel from x %.3f to %.3f um is %.3f um wide, not 0 to 12" $west $east $channel]
    }
  }
  if {[fault_count] == $before} {
    pass [format "spine %.3f um high, centre line at y %.3f um, channels at most %.3f um" $spine $spine_centre $widest]
  }

  # Window banks
  # Each stands upright in a notch, centred on the spine, with its pin edge
  # facing the end of its column's arm.
  foreach column $columns {
    lassign $column left right inst
    set arm_end $right
    foreach box [tile_l_boxes $inst] {
      lassign $box x1 y1 x2 y2
      if {$y2 == [[$inst getBBox] yMax] && $x2 < [[$inst getBBox] xMax]} {
        set arm_end [um $x2]
      }
    }
    dict set arm_ends $left [list $arm_end $right]
  }
  set l_boxes {}
  foreach inst $tiles {
    lappend l_boxes {*}[tile_l_boxes $inst]
  }
  set before [fault_count]
  foreach inst $banks {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fault "bank $name is [$inst getOrient], not R0"
    }
    set bank_middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {abs($bank_middle - $spine_centre) > 0.5} {
      fault [format "bank %s is centred at y %.3f um, not on the spine at %.3f" $name $bank_middle $spine_centre]
    }
    foreach shape $l_boxes {
      lassign $shape x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        fault "bank $name touches a tile's L"
        break
      }
    }
    set pin_west 1e9
    set pin_east -1e9
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_west [expr {min($pin_west, [um [$pin_box xMin]])}]
      set pin_east [expr {max($pin_east, [um [$pin_box xMax]])}]
    }
    set in_notch 0
    dict for {left ends} $arm_ends {
      lassign $ends arm_end right
      if {[um [$box xMin]] >= $arm_end && [um [$box xMin]] < $right} {
        set in_notch 1
      }
    }
    if {abs($pin_west - [um [$box xMin]]) > 1e-6 || $pin_east > [um [$box xMin]] + 1.0 || !$in_notch} {
      fault "bank $name does not face an arm's end with its pin edge from its column's notch"
    }
  }
  if {[fault_count] == $before} {
    pass "banks R0 in the notches, centred on the spine, pin edge facing the arm's end"
  }

  # Pin edges by interface
  # West ports cross the spine, south ports lie in the channel east of
  # column 0, and result ports along cavity 3, between the notch floors.
  if {[llength $columns] < 2} {
    fault "[llength $columns] columns of mirrored tiles, too few to place the ports against"
    return
  }
  lassign [lindex $columns 0] - column0_right
  lassign [lindex $columns 1] column1_left
  set last [lindex $columns end]
  set notch_floor $spine_low
  foreach box [tile_l_boxes [lindex $last 2]] {
    lassign $box x1 y1 x2 y2
    if {$x2 == [[[lindex $last 2] getBBox] xMax]} {
      set notch_floor [um $y2]
    }
  }
  set notch_ceiling [expr {2 * $spine_centre - $notch_floor}]
  set edges [list \
    adc_*     west  $spine_low     $spine_high \
    core_*    west  $spine_low     $spine_high \
    test_mode west  $spine_low     $spine_high \
    scan_*    west  $spine_low     $spine_high \
    s_axi_*   south $column0_right $column1_left \
    axi_rst_n south $column0_right $column1_left \
    det_*     east  $notch_floor   $notch_ceiling]
  set before [fault_count]
  set counts {west 0 south 0 east 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edge ""
    if {[um [$box xMin]] == $die_left} { set edge west }
    if {[um [$box xMax]] == $die_right} { set edge east }
    if {[um [$box yMin]] == $die_bottom} { set edge south }
    if {[um [$box yMax]] == $die_top} { set edge north }
    set wanted ""
    foreach {pattern side low high} $edges {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq "" || $edge ne $wanted} {
      fault "port $name is on the [expr {$edge eq "" ? "no" : $edge}] edge, not [expr {$wanted eq "" ? "a known one" : $wanted}]"
      continue
    }
    dict incr counts $edge
    if {$edge in {west east}} {
      set position [list [um [$box yMin]] [um [$box yMax]]]
    } else {
      set position [list [um [$box xMin]] [um [$box xMax]]]
    }
    if {[lindex $position 0] < $low - 1e-6 || [lindex $position 1] > $high + 1e-6} {
      fault [format "port %s at %.3f to %.3f um lies outside %.3f to %.3f um on the %s edge" \
        $name {*}$position $low $high $edge]
    }
  }
  if {[fault_count] == $before} {
    pass [format "ports by interface: %d west across the spine, %d south beside cavity 0, %d east along cavity 3" \
      [dict get $counts west] [dict get $counts south] [dict get $counts east]]
  }

  # Layers
  # M8 and M9 carry power only: no signal special wire there, and both
  # supplies have straps on M7, M8 and M9. Signal pins are held to M7 with
  # the routing layer above.
  set before [fault_count]
  set supply_layers {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$supply} {
          dict set supply_layers [string tolower [$net getSigType]] $layer 1
        } elseif {$layer in {M8 M9}} {
          fault "signal net [$net getName] has a special wire on $layer"
        }
      }
    }
  }
  foreach type {power ground} {
    foreach layer {M7 M8 M9} {
      if {![dict exists $supply_layers $type $layer]} {
        fault "no $type net has straps on $layer"
      }
    }
  }

  # Routed signal wires, from the global route on
  set decoder [odb::dbWireDecoder]
  set routed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
          [layer_number [[$decoder getLayer] getName]] > [layer_number $::top_layer]} {
        fault "signal net [$net getName] is routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
  if {[fault_count] == $before} {
    pass "M8 and M9 hold supply straps and pins only, both supplies strapped on M7 to M9, $routed routed signal nets up to $::top_layer"
  }

  top_trace_chains $columns
}

# ===========================================================================
# Top: scan chains
# ===========================================================================

# Each chain runs from scan_in[k] through one tile chain in every column,
# west to east and in one row, and back to scan_out[k]. The placed top also
# threads its own flops and lockup latches into that return path. A net on
# a chain must reach exactly one next stage through buffers (the port and
# hold buffers of the placed top), and every tile chain and every scan flop
# must lie on exactly one chain.
proc chain_next {net end_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $end_name} {
        lappend found [list port $bterm ""]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$master eq "acq_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list tile $inst [$inst findITerm "scan_out\[$index\]"]]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst [$inst findITerm QN]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst [$inst findITerm Q]]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc top_trace_chains {columns} {
  set block $::block
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr chains
    }
  }
  set tile_chains 0
  foreach mterm [[[ord::get_db] findMaster acq_tile] getMTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$mterm getName]]} {
      incr tile_chains
    }
  }
  set column_of {}
  set index 0
  foreach column $columns {
    dict set column_of [[lindex $column 2] getName] $index
    dict set column_of [[lindex $column 3] getName] $index
    incr index
  }

  array set seen {}
  set flops_on_chains 0
  set lengths {}
  set before [fault_count]
  for {set k 0} {$k < $chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    set passed_tiles {}
    set flops 0
    set broken 0
    while {1} {
      if {$net eq "NULL"} {
        fault "chain $k ends on an unconnected pin after [llength $passed_tiles] tiles and $flops flops"
        set broken 1
        break
      }
      set next [chain_next $net "scan_out\[$k\]"]
      if {[llength $next] != 1} {
        fault "chain $k forks or breaks after [llength $passed_tiles] tiles and $flops flops: [llength $next] successors"
        set broken 1
        break
      }
      lassign [lindex $next 0] kind object output
      if {$kind eq "port"} {
        break
      }
      set key "[$object getName]/[[$output getMTerm] getName]"
      if {[info exists seen($key)]} {
        fault "chain $k passes $key, which another chain or a loop passed before"
        set broken 1
        break
      }
      set seen($key) $k
      if {$kind eq "tile"} {
        lappend passed_tiles $object
      } elseif {$kind eq "flop"} {
        incr flops
      }
      set net [$output getNet]
    }
    if {$broken} {
      continue
    }
    incr flops_on_chains $flops
    lappend lengths $flops

    set order {}
    foreach tile $passed_tiles {
      if {[dict exists $column_of [$tile getName]]} {
        lappend order [dict get $column_of [$tile getName]]
      } else {
        lappend order "none"
      }
    }
    set rows [lsort -unique [lmap tile $passed_tiles {$tile getOrient}]]
    if {$order ne {0 1 2 3} || [llength $rows] != 1} {
      fault "chain $k passes tiles in columns $order and orientations $rows, not one row west to east"
    }
  }

  set tile_pins 0
  foreach key [array names seen] {
    if {[string match *scan_out* $key]} {
      incr tile_pins
    }
  }
  if {$tile_pins != 8 * $tile_chains} {
    fault "the chains pass $tile_pins tile chains of [expr {8 * $tile_chains}]"
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$::stage eq "floorplan"} {
    if {$flops_on_chains != 0} {
      fault "the chains hold $flops_on_chains top flops before stitching"
    }
  } elseif {$flops_on_chains != $scan_flops} {
    fault "the chains hold $flops_on_chains of $scan_flops top scan flops"
  }

  if {[fault_count] == $before} {
    pass [format "%d chains, each through %d tile chains west to east in one row, holding %d of %d top scan flops (%s)" \
      $chains 4 $flops_on_chains $scan_flops [expr {$::stage eq "floorplan" ? "not yet stitched" : "runs $lengths"}]]
  }
}

check_$level

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] faults, [llength $open_items] open"
  exit 1
}
if {[llength $open_items]} {
  puts "FLOORPLAN CHECK OPEN: [llength $open_items] items listed in signoff/pending"
  exit 0
}
puts "FLOORPLAN CHECK PASS"
