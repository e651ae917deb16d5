# ===========================================================================
# clock_shift.tcl : test clock inputs delayed to the core tree
# ===========================================================================

# In mode shift the ADC and AXI registers take core_clk through the test
# input of their clock mux, straight from the root, and then their own small
# trees. They came 370 to 420 ps before the core registers at SS, which
# broke hold on their paths into core registers (review row C10). Each
# mux's test input is moved onto a net of the core tree that brings them to
# the core registers' mean (section Taps). The test input is selected only
# when test_mode is high, so mode func does not see the tap.
#
# Environment: TOP_TILE_VIEWS, TOP_SHIFT_SDC, TOP_DONT_USE, TOP_ODB_IN,
# TOP_ODB_OUT, PLATFORM_DIR.

foreach name {TOP_TILE_VIEWS TOP_SHIFT_SDC TOP_DONT_USE TOP_ODB_IN TOP_ODB_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_shift.tcl: $name is not set"
  }
}

# ===========================================================================
# Slow corner, mode shift
# ===========================================================================

foreach vt {L R SL} {
  foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                   SEQ 220123 lib SIMPLE 211120 lib.gz} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_${release}.$suffix
    if {![file exists $file]} {
      error "clock_shift.tcl: no $file"
    }
    read_liberty $file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_slow.lib

read_db $::env(TOP_ODB_IN)
source [file join [file dirname [info script]] .. tile wire_rc.tcl]
source [file join [file dirname [info script]] tile_cover.tcl]

set_dont_use $::env(TOP_DONT_USE)

set ::clock_tree_built 1
source $::env(TOP_SHIFT_SDC)
estimate_parasitics -placement

puts "clock_shift: before, shift hold [format %.1f [sta::worst_slack -min]] ps at SS"

set block [ord::get_db_block]

# ===========================================================================
# Arrivals
# ===========================================================================

# Registers behind a clock gate pass no edge in the timer while the gate's
# test enable is held high, so the means count the free registers only.
proc is_register {master} {
  foreach pattern {DFF* SDF*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Registers reached from a net through buffers and inverters
proc free_registers {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc mean_arrival {insts} {
  # A slack query brings the arrivals up to date after an edit.
  sta::worst_slack -min
  set sum   0.0
  set count 0
  foreach inst $insts {
    set time [clock_arrival $inst]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

set muxes {}
foreach inst [$block getInsts] {
  if {[string match *_clock_mux/u_mux [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 2} {
  error "clock_shift.tcl: found [llength $muxes] test clock muxes, not 2"
}

# The walk stops at the muxes, so it finds the core registers alone.
proc core_mean {} {
  return [mean_arrival [free_registers [[ord::get_db_block] findNet core_clk]]]
}

set target [core_mean]
if {$target eq ""} {
  error "clock_shift.tcl: no timed core register"
}
puts "clock_shift: core registers' mean [format %.1f $target] ps at SS"

# ===========================================================================
# Taps
# ===========================================================================

# A chain of BUFx2 cells from the root brought the ADC and AXI registers to
# the core's mean at SS, but its delay is all cell delay, while the core
# tree's is partly wire. At FF the chain shrank more than the tree, and
# after the route hold in mode shift missed by up to 33.8 ps on paths from
# the ADC domain into core registers (top-signoff-10), and by 8.3 ps after
# the third ECO round's clock swaps (top-signoff-14). Each test input
# therefore taps the core tree itself: the net of a tree buffer near the mux
# whose arrival lets the domain's own tree (mux, root buffers, leaves) end
# at the core's mean. Both domains then share the tree down to the tap and
# track across corners. What the latest such net leaves short is made up by
# buffers of the tree's own master, never BUFx2.
proc pin_arrival {iterm} {
  sta::worst_slack -min
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Nets of the core tree driven by the tree builder's buffers or the last
# mile's, with the driver's output arrival and location. The balance's
# chains (BUFx2 cells) and the test inputs' own cells are left out.
proc tree_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [$block findNet core_clk]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend queue $next
      set name [$inst getName]
      if {[string match BUFx2_* $master] || [string match balance_* $name] || [string match shift_* $name]
          || [string match divider_root_* $name]} {
        continue
      }
      set time [pin_arrival $output]
      if {$time ne ""} {
        lappend taps [list $next $time [$inst getLocation] $master $name]
      }
    }
  }
  return $taps
}

set taps [tree_taps]
if {![llength $taps]} {
  error "clock_shift.tcl: no buffer of the core tree found"
}
puts "clock_shift: [llength $taps] tree nets to tap"

set units     [$block getDbUnitsPerMicron]
set reach     40.0
set tolerance 10.0
set tap_stage 22.0

foreach mux $muxes {
  set name      [$mux getName]
  set registers [free_registers [[$mux findITerm Y] getNet]]
  set before    [mean_arrival $registers]
  if {$before eq ""} {
    error "clock_shift.tcl: no timed register behind $name"
  }
  set test_pin [$mux findITerm B1]
  set root     [$test_pin getNet]
  set at_pin   [pin_arrival $test_pin]
  if {$at_pin eq ""} {
    error "clock_shift.tcl: no arrival at the test input of $name"
  }
  # The domain's own tree from the test input to its registers' mean
  set own    [expr {$before - $at_pin}]
  set wanted [expr {$target - $own}]
  lassign [$mux getLocation] x y

  # The tap is a chain of the tree net driver's own master, one cell at
  # the driver and one about every 50 um along the L to the mux, so that
  # the tree net sees one input pin and the wire to the mux is driven. The
  # chosen net is the one within reach whose estimate comes latest, no later
  # than wanted and no more than two stages before it. Where the tree has no
  # such net, as at the AXI mux, whose own tree of balance chains is 530 ps
  # long, the test input stays on the root and takes a chain of BUFx2 cells
  # as before: a trial that tapped a net 86 um away there and added eleven
  # BUFx12f stages tracked the core worse than the chain did (the probe of
  # runs/top/closure.rst, section 6.1).
  set best ""
  foreach tap $taps {
    lassign $tap net time place master driver
    lassign $place tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($units)}]
    set stages   [expr {1 + int(round($distance / 50.0))}]
    set estimate [expr {$time + $stages * $tap_stage}]
    if {$distance > $reach || $estimate > $wanted || $estimate < $wanted - 2 * $tap_stage} {
      continue
    }
    if {$best eq "" || $estimate > [lindex $best 1]} {
      set best [list $net $estimate $distance $master $driver $stages $place $time]
    }
  }
  set chain_name "shift_[lindex [split $name /] 1]"
  if {$best eq ""} {
    set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set stage_time   20.0
    set net          $root
    puts "clock_shift: $name has no tree net within [format %.0f $reach] um for [format %.1f $wanted] ps,\
      and keeps its test input on [$root getName]"
  } else {
    lassign $best net estimate distance master driver stages place time
    set stage_master [[ord::get_db] findMaster $master]
    set stage_time   $tap_stage
    lassign $place tx ty
    set length [expr {abs($x - $tx) + abs($y - $ty)}]
    $mux setDoNotTouch 0
    $test_pin disconnect
    set previous $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$length * ($stage - 1) / double($stages)}]
      if {$along <= abs($x - $tx)} {
        set cx [expr {int($tx + ($x >= $tx ? $along : -$along))}]
        set cy $ty
      } else {
        set cx $x
        set cy [expr {int($ty + ($y >= $ty ? $along - abs($x - $tx) : -($along - abs($x - $tx))))}]
      }
      set cell [odb::dbInst_create $block $stage_master "${chain_name}_tap_$stage"]
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
      $cell setSourceType TIMING
      [$cell findITerm A] connect $previous
      set previous [odb::dbNet_create $block "${chain_name}_tap_${stage}_net"]
      $previous setSigType CLOCK
      [$cell findITerm Y] connect $previous
    }
    $test_pin connect $previous
    $mux setDoNotTouch 1
    detailed_placement
    estimate_parasitics -placement
    puts "clock_shift: $name test input tapped from [$net getName] ($driver, $master, [format %.1f $time] ps,\
      [format %.1f $distance] um away) through $stages cells, [format %.1f [pin_arrival $test_pin]] ps at the\
      input, for [format %.1f $wanted] ps"
  }

  # Then buffers of the same master at the mux, sized from a measured stage.
  set added 0
  foreach pass {1 2} {
    set now [mean_arrival $registers]
    set missing [expr {$target - $now}]
    set stages [expr {int(floor($missing / $stage_time))}]
    if {$missing < $tolerance || $stages < 1} {
      break
    }
    set previous [$test_pin getNet]
    $mux setDoNotTouch 0
    $test_pin disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set cell [odb::dbInst_create $block $stage_master "${chain_name}_${pass}_$stage"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setSourceType TIMING
      [$cell findITerm A] connect $previous
      set output [odb::dbNet_create $block "${chain_name}_${pass}_${stage}_net"]
      $output setSigType CLOCK
      [$cell findITerm Y] connect $output
      set previous $output
    }
    $test_pin connect $previous
    $mux setDoNotTouch 1
    incr added $stages

    detailed_placement
    estimate_parasitics -placement
    set after [mean_arrival $registers]
    set stage_time [expr {max(5.0, ($after - $now) / $stages)}]
    puts "clock_shift: $name pass $pass, $stages stages, [format %.1f $now] to\
      [format %.1f $after] ps, [format %.1f $stage_time] ps a stage"
  }
  puts "clock_shift: $name registers from [format %.1f $before] to\
    [format %.1f [mean_arrival $registers]] ps, core mean [format %.1f $target] ps,\
    tap [$net getName] and $added stages, test input before on [$root getName]"
}

# ===========================================================================
# Placement
# ===========================================================================

detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "clock_shift.tcl: check_placement found $violations violations"
}
global_connect
estimate_parasitics -placement

puts "clock_shift: core registers' mean now [format %.1f [core_mean]] ps,\
  shift hold [format %.1f [sta::worst_slack -min]] ps at SS"

write_db $::env(TOP_ODB_OUT)
