# ===========================================================================
# eco_unbuffer.tcl : hold buffers that slow setup paths and are not needed
# ===========================================================================

# The first ECO round judges hold on the wires of the route before it and
# then routes the top again, which moves the clock arrivals. Many of its
# hold buffers then sit on setup paths at SS that hold at FF no longer
# needs, so this round runs on the new route's extracted wires.
#
#   LIST   SS alone: hold buffers on paths with less setup slack than
#          TOP_UNBUFFER_SETUP (ps), worst first
#   UNBUF  FF alone: each listed buffer is removed while the worst hold
#          path through it keeps TOP_UNBUFFER_HOLD (ps), then hold repair
#
# A merged net has no wires until the route, so the timer sees it without
# wire delay, which errs towards hold.
#
# Not in the flow: the layout has one ECO round that routes, followed by
# the threshold round, and this script is kept for that second routing
# round as it ran at commit b09db69 (target eco2.odb of mk/flow_top.mk
# there, with TOP_UNBUFFER_SETUP 20 and TOP_UNBUFFER_HOLD 25 in the Eco2
# section of flow/top/config.mk, each LIST and UNBUF step followed by
# eco.tcl's four timing sessions and its ROUTE step).
#
# Environment: TOP_UNBUFFER_STEP, TOP_ECO_IN, TOP_ECO_OUT, TOP_ECO_NETS,
# TOP_UNBUFFER_LIST, TOP_UNBUFFER_SETUP, TOP_UNBUFFER_HOLD, TOP_TILE_VIEWS,
# TOP_SDC, TOP_DONT_USE, TOP_HOLD_MARGIN, PLATFORM_DIR.

foreach name {TOP_UNBUFFER_STEP TOP_ECO_IN TOP_UNBUFFER_LIST TOP_UNBUFFER_SETUP TOP_UNBUFFER_HOLD
              TOP_TILE_VIEWS TOP_SDC TOP_DONT_USE TOP_HOLD_MARGIN PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_unbuffer.tcl: $name is not set"
  }
}
set step $::env(TOP_UNBUFFER_STEP)
set here [file dirname [info script]]
switch -- $step {
  LIST    {set corner SS}
  UNBUF   {set corner FF}
  default {error "eco_unbuffer.tcl: step $step is neither LIST nor UNBUF"}
}
if {$step eq "UNBUF"} {
  foreach name {TOP_ECO_OUT TOP_ECO_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "eco_unbuffer.tcl: $name is not set"
    }
  }
}

# ===========================================================================
# One corner, the routed wires by extraction
# ===========================================================================

foreach vt {L R SL} {
  foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                   SEQ 220123 lib SIMPLE 211120 lib.gz} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.$suffix
    if {![file exists $file]} {
      error "eco_unbuffer.tcl: no $file"
    }
    read_liberty $file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_[dict get {SS slow FF fast} $corner].lib

read_db $::env(TOP_ECO_IN)
source [file join $here .. tile wire_rc.tcl]
source [file join $here tile_cover.tcl]
set_dont_use $::env(TOP_DONT_USE)

set ::clock_tree_built 1
source $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The timer reads the extraction only through a SPEF file.
set spef [file rootname $::env(TOP_UNBUFFER_LIST)]_$step.spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
puts "eco_unbuffer: $corner before, setup [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps, [llength [$block getInsts]] instances"

# Larger of the rising and falling steps
proc early_delay {name} {
  set in  [get_pins $name/A]
  set out [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    if {$a ne "" && $y ne "" && $a ne "INF" && $y ne "INF" && $a ne "-INF" && $y ne "-INF"} {
      set delay [expr {max($delay, $y - $a)}]
    }
  }
  return $delay
}

# A pin's slack property read 160.3 ps where the worst path through it had
# 144.9 ps, so the path search is used.
proc path_slack {pin kind} {
  set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc buffer_cells {} {
  set names {}
  foreach inst [get_cells -hierarchical *hold*] {
    set name [get_full_name $inst]
    if {[regexp {(^|/)hold[0-9]+$} $name] && [get_property [get_property $inst liberty_cell] is_buffer]} {
      lappend names $name
    }
  }
  return $names
}

# ===========================================================================
# Hold buffers on setup paths at SS
# ===========================================================================

if {$step eq "LIST"} {
  set bound $::env(TOP_UNBUFFER_SETUP)
  set rows {}
  set count 0
  foreach name [buffer_cells] {
    incr count
    set slack [path_slack [get_pins $name/Y] max]
    if {$slack ne "" && $slack < $bound} {
      lappend rows [list $slack $name]
    }
  }
  if {$count == 0} {
    error "eco_unbuffer.tcl: no hold buffer found"
  }
  set handle [open $::env(TOP_UNBUFFER_LIST) w]
  foreach row [lsort -real -index 0 $rows] {
    puts $handle "[lindex $row 1] [format %.1f [lindex $row 0]]"
  }
  close $handle
  puts "eco_unbuffer: SS, $count hold buffers, [llength $rows] on paths with setup slack below $bound ps"
  exit 0
}

# ===========================================================================
# Removal at FF
# ===========================================================================

# remove_buffers refused every one of 363 buffers here (RSZ-0097), so the
# loads are moved by netlist edits. Buffers at a port or on a shared net
# stay.
proc remove_buffer {name} {
  set block [ord::get_db_block]
  set in_net  [get_nets -quiet -of_objects [get_pins $name/A]]
  set out_net [get_nets -quiet -of_objects [get_pins $name/Y]]
  if {[llength $in_net] != 1 || [llength $out_net] != 1} {
    return 0
  }
  if {[llength [get_ports -quiet -of_objects $out_net]] || [llength [get_ports -quiet -of_objects $in_net]]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $out_net -filter "direction == input"]
  set all   [get_pins -quiet -of_objects $out_net]
  if {[llength $loads] == 0 || [llength $all] != [llength $loads] + 1} {
    return 0
  }
  foreach net [list $in_net $out_net] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      error "eco_unbuffer.tcl: no database net [get_full_name $net]"
    }
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set count [llength [$block getInsts]]
  foreach pin $loads {
    disconnect_pin $out_net $pin
    connect_pin $in_net $pin
  }
  disconnect_pin $in_net [get_pins $name/A]
  delete_instance [get_cells [string map {[ \\[ ] \\]} $name]]
  delete_net $out_net
  if {[llength [$block getInsts]] != $count - 1} {
    error "eco_unbuffer.tcl: removing $name changed the instance count from $count to [llength [$block getInsts]]"
  }
  return 1
}

set handle [open $::env(TOP_UNBUFFER_LIST)]
set listed [split [string trim [read $handle]] \n]
close $handle

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

set bound $::env(TOP_UNBUFFER_HOLD)
set removed 0
set kept 0
set refused 0
foreach row $listed {
  set name [lindex $row 0]
  if {$name eq ""} {
    continue
  }
  set cells [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cells] != 1} {
    error "eco_unbuffer.tcl: listed buffer $name is not one instance here"
  }
  set slack [path_slack [get_pins $name/Y] min]
  set delay [early_delay $name]
  if {$slack eq "" || $slack - $delay < $bound} {
    puts "eco_unbuffer: kept $name, hold slack $slack ps, delay [format %.1f $delay] ps"
    incr kept
    continue
  }
  if {![remove_buffer $name]} {
    incr refused
    continue
  }
  incr removed
}
puts "eco_unbuffer: FF, [llength $listed] listed, $removed removed, $kept kept for hold, $refused kept at a port or a shared net,\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose

# Only new and resized cells move
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] \
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
  error "eco_unbuffer.tcl: check_placement found $violations violations"
}
global_connect

# Nets on changed cells
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
set handle [open $::env(TOP_ECO_NETS) a]
foreach name [dict keys $nets] {
  puts $handle $name
}
close $handle

puts "eco_unbuffer: FF after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps,\
  $removed buffers removed, $changed cells added or resized, [dict size $nets] nets to route again"
write_db $::env(TOP_ECO_OUT)
