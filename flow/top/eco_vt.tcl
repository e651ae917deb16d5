# ===========================================================================
# eco_vt.tcl : threshold swaps on the routed top
# ===========================================================================

# The third ECO round changes only the threshold flavour of cells on the
# routed database. The three flavours of an ASAP7 cell share one footprint
# and one pin layout, so no wire moves, and the round's timing sessions
# read the same wires as sign-off (review row C9). Each session loads one
# corner and one mode, applies the swaps of the sessions before it, and
# appends its own to swaps.txt in TOP_VT_DIR, one instance and master a line.
#
#   CLOCK       the clock buffers listed in TOP_VT_CLOCK_LIST
#               (flow/top/eco_vt_clock.txt) to their listed flavour
#   HOLD_FUNC   FF, mode func: hold slack of each cell, to guard speed-ups
#   HOLD_SHIFT  FF, mode shift: the same
#   SETUP       SS, mode func: data cells of failing setup paths and
#               drivers of nets over the slew limit to SLVT
#   HOLD        FF, mode func: data cells of failing hold paths slowed
#   SHIFT       FF, mode shift: data cells of failing hold paths slowed
#   RESTORE     SS, mode func: slowed cells on failing setup paths back to
#               their first master, kept from later hold rounds
#   HOLD2, SHIFT2, RESTORE2   the same once more
#   CHECK_SS, CHECK_TT, CHECK_FF, CHECK_SHIFT_SS, CHECK_SHIFT_TT,
#   CHECK_SHIFT_FF   figures with every swap applied
#
# The test clock chains of mode shift (flow/top/clock_shift.tcl) are left
# as they are. With 20 of their buffers slowed to RVT, hold in mode shift
# at FF rose from -33.8 to -7.0 ps, but at SS it fell from +8.3 to
# -75.3 ps on the paths from core registers into the ADC domain
# (top-signoff-10, top-signoff-12). The CLOCK step acts after the chains
# instead, on the ADC domain's root and the core registers' balance chains,
# which mode func uses too.
#   APPLY       the swaps written into the routed database, no extraction
#
# Environment: TOP_VT_STEP, TOP_ECO_IN, TOP_ECO_OUT (APPLY), TOP_VT_DIR,
# TOP_VT_CLOCK_LIST (CLOCK),
# TOP_VT_SETUP_TARGET, TOP_VT_HOLD_TARGET, TOP_VT_HOLD_GUARD,
# TOP_VT_SETUP_GUARD, TOP_VT_SLEW_GUARD, TOP_VT_SLEW_LIMIT (ps),
# TOP_TILE_VIEWS, TOP_SDC, TOP_SHIFT_SDC, TOP_DONT_USE, PLATFORM_DIR.

foreach name {TOP_VT_STEP TOP_ECO_IN TOP_VT_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_vt.tcl: $name is not set"
  }
}
set step  $::env(TOP_VT_STEP)
set here  [file dirname [info script]]
set swaps $::env(TOP_VT_DIR)/swaps.txt

# ===========================================================================
# Swap list
# ===========================================================================

proc read_table {file} {
  set table [dict create]
  if {![file exists $file]} {
    return $table
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set table [lindex $line 0] [lindex $line 1]
    } elseif {[string trim $line] ne ""} {
      error "eco_vt.tcl: cannot read '$line' in $file"
    }
  }
  close $handle
  return $table
}

proc write_table {file table} {
  set handle [open $file w]
  dict for {key value} $table {
    puts $handle [list $key $value]
  }
  close $handle
}

proc flavour {master} {
  if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# The swaps of earlier sessions, checked against the footprint
proc apply_swaps {table} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  dict for {name master} $table {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_vt.tcl: no instance $name"
    }
    set old [$inst getMaster]
    set new [$db findMaster $master]
    if {$new eq "NULL"} {
      error "eco_vt.tcl: no master $master"
    }
    global original
    dict set original $name [$old getName]
    if {[$old getName] eq $master} {
      continue
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco_vt.tcl: $master is not the footprint of [$old getName]"
    }
    foreach mterm [$old getMTerms] {
      set twin [$new findMTerm [$mterm getName]]
      if {$twin eq "NULL"} {
        error "eco_vt.tcl: $master has no pin [$mterm getName]"
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set twin_boxes {}
      foreach mpin [$twin getMPins] {
        foreach box [$mpin getGeometry] {
          lappend twin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[lsort $boxes] ne [lsort $twin_boxes]} {
        error "eco_vt.tcl: pin [$mterm getName] of $master differs from [$old getName]"
      }
    }
    $inst swapMaster $new
    incr count
  }
  return $count
}

# ===========================================================================
# Timing session
# ===========================================================================

proc load_session {corner sdc} {
  global here
  foreach name {TOP_TILE_VIEWS TOP_DONT_USE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "eco_vt.tcl: $name is not set"
    }
  }
  foreach vt {L R SL} {
    foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                     SEQ 220123 lib SIMPLE 211120 lib.gz} {
      set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.$suffix
      if {![file exists $file]} {
        error "eco_vt.tcl: no $file"
      }
      read_liberty $file
    }
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_[dict get {SS slow FF fast TT typical} $corner].lib

  read_db $::env(TOP_ECO_IN)
  source [file join $here .. tile wire_rc.tcl]
  source [file join $here tile_cover.tcl]
  set_dont_use $::env(TOP_DONT_USE)
  set ::clock_tree_built 1
  source $sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The timer reads the extraction only through a SPEF file.
  set spef $::env(TOP_VT_DIR)/[string tolower $::env(TOP_VT_STEP)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef

  global swaps
  set applied [apply_swaps [read_table $swaps]]
  puts "eco_vt: $::env(TOP_VT_STEP) at $corner, $applied earlier swaps applied"
}

proc report_figures {label} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set failing_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set failing_hold  [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "eco_vt: %s %s, setup %.1f ps on %d ends, hold %.1f ps on %d ends" \
    $::env(TOP_VT_STEP) $label $setup $failing_setup $hold $failing_hold]
}

# Pins of each failing path. A path is freed by the next timing query, so
# every path is read in full before any property of its pins.
proc failing_paths {delay target} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
    lappend paths [[$path_end path] pins]
  }
  return $paths
}

# Data cells along a path: standard cells with a flavour, off the clock
# network
proc path_cells {pins} {
  set cells {}
  foreach pin $pins {
    # Top ports carry no hierarchy separator in the flat netlist
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [flavour [get_property $cell ref_name]]] == 0} {
      continue
    }
    lappend cells [get_full_name $cell]
  }
  return [lsort -unique $cells]
}

proc output_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc cell_slack {name kind} {
  set worst 1e9
  foreach pin [output_pins $name] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_slew {name} {
  set worst 0
  foreach pin [output_pins $name] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Cells that an earlier stage marked don't-touch (the AXI divider and its
# scan buffer, set by the clock balance) keep their master.
proc touchable {name} {
  return [expr {![[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]}]
}

proc swap_to {name vt} {
  global new_swaps
  if {![touchable $name]} {
    return 0
  }
  set cell [get_cells $name]
  lassign [flavour [get_property $cell ref_name]] base old
  set master ${base}_ASAP7_75t_$vt
  set new [[ord::get_db] findMaster $master]
  if {[get_lib_cells -quiet */$master] eq "" || $new eq "NULL"} {
    return 0
  }
  # The database keeps bus brackets escaped, so the list holds its names.
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster $new
  dict set new_swaps [$inst getName] $master
  return 1
}

# Slack of every cell that lies on a timed path, for the later sessions
proc dump_slacks {kind file} {
  set table [dict create]
  foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[llength [flavour [get_property $cell ref_name]]] == 0} {
      continue
    }
    set slack [cell_slack $name $kind]
    if {$slack < 1e9} {
      dict set table $name [format %.1f $slack]
    }
  }
  write_table $file $table
  puts "eco_vt: [dict size $table] cell slacks ($kind) written to [file tail $file]"
}

proc dump_setup {} {
  dump_slacks max $::env(TOP_VT_DIR)/setup_ss.txt
  set table [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[llength [flavour [get_property $cell ref_name]]]} {
      dict set table [get_full_name $cell] [format %.1f [cell_slew [get_full_name $cell]]]
    }
  }
  write_table $::env(TOP_VT_DIR)/slew_ss.txt $table
}

proc save_swaps {} {
  global swaps new_swaps
  set table [read_table $swaps]
  dict for {name master} $new_swaps {
    dict set table $name $master
  }
  write_table $swaps $table
  puts "eco_vt: $::env(TOP_VT_STEP) [dict size $new_swaps] swaps, [dict size $table] in all"
}

proc guard {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "eco_vt.tcl: $name is not set or not a number"
  }
  return $::env($name)
}

# ===========================================================================
# Clock: listed clock buffers
# ===========================================================================

# Each line of the list holds an instance name pattern and a flavour. Every
# pattern must match at least one buffer that drives a clock net, so that a
# list written for another tree stops the round instead of doing nothing.
# A list for a tree that needs no swap says so in one line, "none".
proc clock_swaps {} {
  global new_swaps
  set file $::env(TOP_VT_CLOCK_LIST)
  if {![file exists $file]} {
    error "eco_vt.tcl: no $file"
  }
  set block [ord::get_db_block]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set patterns 0
  set none 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line eq "none"} {
      incr none
      continue
    }
    if {[llength $line] != 2 || [lindex $line 1] ni {L R SL}} {
      error "eco_vt.tcl: cannot read '$line' in $file"
    }
    lassign $line pattern vt
    incr patterns
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [flavour [[$inst getMaster] getName]] base old
      if {![string match BUF* $base]} {
        error "eco_vt.tcl: [$inst getName] matches $pattern but is no buffer"
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        error "eco_vt.tcl: [$inst getName] matches $pattern but drives no clock net"
      }
      incr found
      if {$old ne $vt} {
        dict set new_swaps [$inst getName] ${base}_ASAP7_75t_$vt
      }
    }
    if {$found == 0} {
      error "eco_vt.tcl: $pattern in $file matches no instance"
    }
  }
  if {$none && $patterns} {
    error "eco_vt.tcl: $file says none and lists buffers"
  }
  if {$none} {
    puts "eco_vt: no clock buffer swapped, as [file tail $file] says"
    return
  }
  if {$patterns == 0} {
    error "eco_vt.tcl: $file lists no buffer"
  }
  puts "eco_vt: [dict size $new_swaps] clock buffers from $patterns lines of [file tail $file]"
}

# ===========================================================================
# Setup: data cells to SLVT
# ===========================================================================

# A speed-up shortens hold paths through the cell too, so a cell is taken
# only with the hold guard left in both modes at FF.
proc hold_table {} {
  set hold [read_table $::env(TOP_VT_DIR)/hold_func.txt]
  dict for {name slack} [read_table $::env(TOP_VT_DIR)/hold_shift.txt] {
    if {![dict exists $hold $name] || $slack < [dict get $hold $name]} {
      dict set hold $name $slack
    }
  }
  return $hold
}

proc speed_setup {} {
  set hold_guard [guard TOP_VT_HOLD_GUARD]
  set hold [hold_table]
  for {set round 1} {$round <= 8} {incr round} {
    set chosen {}
    foreach pins [failing_paths max [guard TOP_VT_SETUP_TARGET]] {
      foreach name [path_cells $pins] {
        if {[lindex [flavour [get_property [get_cells $name] ref_name]] 1] eq "SL"} continue
        if {[dict exists $hold $name] && [dict get $hold $name] < $hold_guard} continue
        lappend chosen $name
      }
    }
    set count 0
    foreach name [lsort -unique $chosen] {
      incr count [swap_to $name SL]
    }
    puts [format "eco_vt: setup round %d, %d cells to SLVT, setup %.1f ps" $round $count [sta::worst_slack -max]]
    if {$count == 0} break
  }
}

# ===========================================================================
# Slew: drivers to SLVT
# ===========================================================================

# A long net's driver in SLVT gives a sharper edge at its far loads. The
# driver is taken under the same hold guard as a setup speed-up.
proc speed_slew {} {
  set hold_guard [guard TOP_VT_HOLD_GUARD]
  set limit      [guard TOP_VT_SLEW_LIMIT]
  set hold [hold_table]
  set drivers {}
  foreach cell [get_cells -hierarchical *] {
    if {[llength [flavour [get_property $cell ref_name]]] == 0} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[llength [get_property $driver clocks]]} continue
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set count 0
  foreach name [lsort -unique $drivers] {
    set vt [lindex [flavour [get_property [get_cells $name] ref_name]] 1]
    if {$vt eq "" || $vt eq "SL"} continue
    if {[dict exists $hold $name] && [dict get $hold $name] < $hold_guard} continue
    incr count [swap_to $name SL]
  }
  puts [format "eco_vt: %d drivers of nets over %.0f ps to SLVT" $count $limit]
}

# ===========================================================================
# Hold: data cells slowed
# ===========================================================================

# A cell is slowed only with the setup guard left at SS and its edge under
# the slew guard there. Each slowed cell takes an estimate of its cost at
# SS from the setup slack of the other cells of its path, so that one path
# is not slowed past its setup.
proc slow_hold {} {
  global new_swaps
  set setup_guard [guard TOP_VT_SETUP_GUARD]
  set slew_guard  [guard TOP_VT_SLEW_GUARD]
  set setup [read_table $::env(TOP_VT_DIR)/setup_ss.txt]
  set slew  [read_table $::env(TOP_VT_DIR)/slew_ss.txt]
  set kept  [read_table $::env(TOP_VT_DIR)/kept.txt]
  set cost  15.0
  for {set round 1} {$round <= 8} {incr round} {
    set count 0
    foreach pins [failing_paths min [guard TOP_VT_HOLD_TARGET]] {
      set cells [path_cells $pins]
      set best ""
      set best_slack $setup_guard
      foreach name $cells {
        if {![dict exists $setup $name] || ![dict exists $slew $name] || [dict exists $kept $name]} continue
        if {[dict get $slew $name] > $slew_guard} continue
        if {[lindex [flavour [get_property [get_cells $name] ref_name]] 1] eq "R"} continue
        if {![touchable $name]} continue
        if {[dict get $setup $name] > $best_slack} {
          set best $name
          set best_slack [dict get $setup $name]
        }
      }
      if {$best eq ""} continue
      incr count [swap_to $best R]
      foreach name $cells {
        if {[dict exists $setup $name]} {
          dict set setup $name [expr {[dict get $setup $name] - $cost}]
        }
      }
    }
    puts [format "eco_vt: hold round %d, %d cells slowed, hold %.1f ps" $round $count [sta::worst_slack -min]]
    if {$count == 0} break
  }
}

# ===========================================================================
# Setup: slowed cells restored
# ===========================================================================

# A slowed cell costs setup on every path through it, not only on the hold
# path that chose it. Where a setup path now fails, its slowed cells take
# their first master again and are left out of later hold rounds.
proc restore_setup {} {
  global original
  set kept_file $::env(TOP_VT_DIR)/kept.txt
  set kept [read_table $kept_file]
  set count 0
  foreach pins [failing_paths max 0] {
    foreach name [path_cells $pins] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set db_name [$inst getName]
      if {![dict exists $original $db_name]} continue
      set first [dict get $original $db_name]
      set now   [[$inst getMaster] getName]
      if {[lindex [flavour $now] 1] ne "R" || $first eq $now} continue
      $inst swapMaster [[ord::get_db] findMaster $first]
      global new_swaps
      dict set new_swaps $db_name $first
      dict set kept $name $first
      incr count
    }
  }
  write_table $kept_file $kept
  puts [format "eco_vt: %d slowed cells restored on failing setup paths, setup %.1f ps" \
    $count [sta::worst_slack -max]]
}

# ===========================================================================
# Sessions
# ===========================================================================

set new_swaps [dict create]
set original  [dict create]

switch -regexp -- $step {
  ^CLOCK$ {
    if {![info exists ::env(TOP_VT_CLOCK_LIST)] || $::env(TOP_VT_CLOCK_LIST) eq ""} {
      error "eco_vt.tcl: TOP_VT_CLOCK_LIST is not set"
    }
    read_db $::env(TOP_ECO_IN)
    clock_swaps
    save_swaps
  }
  ^HOLD_FUNC$ {
    load_session FF $::env(TOP_SDC)
    report_figures before
    dump_slacks min $::env(TOP_VT_DIR)/hold_func.txt
  }
  ^HOLD_SHIFT$ {
    load_session FF $::env(TOP_SHIFT_SDC)
    report_figures before
    dump_slacks min $::env(TOP_VT_DIR)/hold_shift.txt
  }
  ^SETUP$ {
    load_session SS $::env(TOP_SDC)
    report_figures before
    speed_setup
    speed_slew
    report_figures after
    save_swaps
    dump_setup
  }
  ^HOLD[0-9]*$ {
    load_session FF $::env(TOP_SDC)
    report_figures before
    slow_hold
    report_figures after
    save_swaps
  }
  ^SHIFT[0-9]*$ {
    load_session FF $::env(TOP_SHIFT_SDC)
    report_figures before
    slow_hold
    report_figures after
    save_swaps
  }
  ^RESTORE[0-9]*$ {
    load_session SS $::env(TOP_SDC)
    report_figures before
    restore_setup
    report_figures after
    save_swaps
    dump_setup
  }
  ^CHECK_SS$ {
    load_session SS $::env(TOP_SDC)
    report_figures final
    report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -format end
    report_check_types -max_slew -violators
  }
  ^CHECK_FF$ {
    load_session FF $::env(TOP_SDC)
    report_figures final
    report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -format end
  }
  ^CHECK_TT$ {
    load_session TT $::env(TOP_SDC)
    report_figures final
  }
  ^CHECK_SHIFT_(SS|TT|FF)$ {
    load_session [lindex [split $step _] end] $::env(TOP_SHIFT_SDC)
    report_figures final
    report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -format end
  }
  ^APPLY$ {
    if {![info exists ::env(TOP_ECO_OUT)] || $::env(TOP_ECO_OUT) eq ""} {
      error "eco_vt.tcl: TOP_ECO_OUT is not set"
    }
    read_db $::env(TOP_ECO_IN)
    set table [read_table $swaps]
    puts "eco_vt: [apply_swaps $table] swaps written into the routed database"
    write_db $::env(TOP_ECO_OUT)
  }
  default {
    error "eco_vt.tcl: step $step is not known"
  }
}
