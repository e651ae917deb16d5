# ===========================================================================
# clock_shift.tcl : test clock inputs delayed to the core tree
# ===========================================================================

# In mode shift the ADC and AXI registers take core_clk through the test
# input of their clock mux, straight from the root, and then their own small
# trees. They came 370 to 420 ps before the core registers at SS, which
# broke hold on their paths into core registers (review row C10). A chain
# of small buffers on each mux's test input brings them to the core
# registers' mean. The chain is selected only when test_mode is high, so
# mode func does not see it.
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
# Chains
# ===========================================================================

set small      [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stage_time 20.0
set tolerance  10.0

foreach mux $muxes {
  set name [$mux getName]
  set registers [free_registers [[$mux findITerm Y] getNet]]
  set before [mean_arrival $registers]
  if {$before eq ""} {
    error "clock_shift.tcl: no timed register behind $name"
  }
  set test_pin [$mux findITerm B1]
  set root     [$test_pin getNet]
  lassign [$mux getLocation] x y
  set chain_name "shift_[lindex [split $name /] 1]"
  set added 0

  # The first pass assumes a stage delay, the second measures it.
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
      set cell [odb::dbInst_create $block $small "${chain_name}_${pass}_$stage"]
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
    set stage_time [expr {($after - $now) / $stages}]
    puts "clock_shift: $name pass $pass, $stages stages, [format %.1f $now] to\
      [format %.1f $after] ps, [format %.1f $stage_time] ps a stage"
  }
  puts "clock_shift: $name registers from [format %.1f $before] to\
    [format %.1f [mean_arrival $registers]] ps through $added stages from [$root getName]"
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
