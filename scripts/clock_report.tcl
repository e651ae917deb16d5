# ===========================================================================
# clock_report.tcl : routed clock trees at one corner and mode
# ===========================================================================

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set work   $::env(CLOCK_WORK)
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

proc fault {text {key ""}} {
  if {$key ne "" && $key in $::pending} {
    lappend ::open_items $text
    puts "OPEN  $text ($key in signoff/pending)"
    return
  }
  lappend ::faults $text
  puts "FAIL  $text"
}

proc finish {} {
  if {[llength $::faults]} {
    puts "CLOCK REPORT FAIL: $::level $::corner $::mode, [llength $::faults] faults"
    exit 1
  }
  if {[llength $::open_items]} {
    puts "CLOCK REPORT OPEN: $::level $::corner $::mode, [llength $::open_items] items listed in signoff/pending"
    exit 0
  }
  puts "CLOCK REPORT PASS: $::level $::corner $::mode"
  exit 0
}

# ===========================================================================
# Inputs
# ===========================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend liberty_files $library/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
  }
}

# Hardened blocks with a tree of their own carry its insertion in their
# view. Other blocks (the window banks) are sinks at their clock pin.
set block_libraries {}
set tree_blocks {}
if {[info exists ::env(CLOCK_BLOCK_LIBS)]} {
  set block_libraries $::env(CLOCK_BLOCK_LIBS)
  set tree_blocks $::env(CLOCK_TREE_BLOCKS)
}

set inputs [concat $liberty_files $block_libraries [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]]
foreach path $inputs {
  if {![file exists $path]} {
    fault "$path does not exist"
  }
}
if {[llength $faults]} {
  finish
}

# One corner a session, so that every arrival and slew is of that corner.
foreach path [concat $liberty_files $block_libraries] {
  read_liberty $path
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)

# The port budgets in the SDC count from the built tree's mean arrival.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so with scan_en = 1 on the port every gated register of mode shift would
# read as unclocked. For this report the case moves to the scan flops' SE
# pins, and the gates' SE pins stay free.
set scan_enable [get_ports -quiet scan_en]
if {$mode eq "shift" && [llength $scan_enable]} {
  unset_case_analysis $scan_enable
  set scan_pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_pins [get_pins [get_full_name $cell]/SE]
  }
  if {![llength $scan_pins]} {
    fault "mode shift: no scan flop SE pin found to hold at 1"
  } else {
    set_case_analysis 1 $scan_pins
    puts "NOTE  mode shift: scan_en's case moved to [llength $scan_pins] scan flop SE pins; clock gate SE pins left free"
  }
}

# A trial limit is applied as an SDC line would be, and read back below.
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set_max_transition -clock_path $::env(CLOCK_SLEW_LIMIT) [all_clocks]
  puts "NOTE  trial limit: set_max_transition -clock_path $::env(CLOCK_SLEW_LIMIT) on every clock"
}

puts "level $level, corner $corner, mode $mode"
puts "database   $::env(CLOCK_ODB)"
puts "parasitics $::env(CLOCK_SPEF)"
puts "sdc        $::env(CLOCK_SDC)"
puts ""

# ===========================================================================
# Clock slew limits as the timer holds them
# ===========================================================================

# The constraints are written back and their design rules read, so a limit
# set through any helper or variable in the SDC is found as well.
file mkdir $work
set written $work/${level}_${corner}_${mode}.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set written_lines [split [read $handle] "\n"]
close $handle

set design_limit ""
set clock_limits [dict create]
foreach line $written_lines {
  if {![string match "set_max_transition *" $line]} {
    continue
  }
  if {![regexp {\s(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s+\[(\S+)\s*(?:\{([^\}]*)\})?\]} $line -> value command names]} {
    fault "cannot read the limit in: $line"
    continue
  }
  if {[string match "*-data_path*" $line]} {
    continue
  }
  switch $command {
    current_design {
      set design_limit [expr {$design_limit eq "" ? $value : min($design_limit, $value)}]
    }
    get_clocks {
      foreach name $names {
        if {[dict exists $clock_limits $name]} {
          set value [expr {min($value, [dict get $clock_limits $name])}]
        }
        dict set clock_limits $name $value
      }
    }
    default {
      puts "NOTE  not a clock-path limit: $line"
    }
  }
}
if {$design_limit eq "" && ![dict size $clock_limits]} {
  puts "NOTE  the constraints of mode $mode set no clock transition limit; slews are reported, none is judged"
} else {
  if {$design_limit ne ""} {
    puts [format "NOTE  design transition limit %.1f ps applies to every clock pin" $design_limit]
  }
  dict for {name value} $clock_limits {
    puts [format "NOTE  clock-path transition limit %.1f ps on %s" $value $name]
  }
}

# ===========================================================================
# Clock network pins
# ===========================================================================

set clocks [lmap clock [all_clocks] {sta::get_name $clock}]
if {![llength $clocks]} {
  fault "mode $mode defines no clock"
  finish
}

proc is_block {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [[[$iterm getInst] getMaster] isBlock]
}

# A register clock pin whose cell drives a clock (a clock gate, a divider)
# belongs to the tree, not to its sinks.
proc drives_clock {pin} {
  set found 0
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

# The edge that clocks the register, rise unless its arcs say fall
proc active_edge {vertex} {
  set edge rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set out [$edges next]
    if {[$out role] eq "Reg Clk to Q"} {
      set edge [[lindex [$out timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $edge
}

# Latency of the active edge from its clock's source edge, in ps, as
# {clock early late}; empty when the pin has no clock arrival.
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set result {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
      return {}
    }
    if {![regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+([\^v])\s+\(clock} [$path tag] -> clock mark]} {
      return {}
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    lappend result [sta::time_sta_ui $latency]
  }
  return [linsert $result 0 $clock]
}

set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend network $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend network $pin
  }
}

# ===========================================================================
# Slew and latency of every pin
# ===========================================================================

set no_slew {}
set no_arrival {}
set sinks [dict create]
set blocks [dict create]
foreach clock $clocks {
  dict set slews $clock {}
}
foreach pin $network {
  set name [sta::get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend no_slew $name
    continue
  }
  set pin_clocks [lmap clock [get_property $pin clocks] {sta::get_name $clock}]
  if {[get_property $pin is_port]} {
    set kind port
  } elseif {[is_block $pin]} {
    set kind block
  } elseif {[get_property $pin is_register_clock] && ![drives_clock $pin]} {
    set kind sink
  } else {
    set kind tree
  }
  foreach clock $pin_clocks {
    dict lappend slews $clock [list $slew $kind $name]
  }
  if {$kind in {sink block}} {
    set latency [sink_latency $pin]
    if {![llength $latency]} {
      lappend no_arrival $name
      continue
    }
    lassign $latency clock early late
    set entry [list [expr {($early + $late) / 2.0}] $early $late $name $pin]
    if {$kind eq "sink"} {
      dict lappend sinks $clock $entry
    } else {
      dict lappend blocks $clock $entry
    }
  }
}
if {[llength $no_slew]} {
  fault "[llength $no_slew] clock network pins have no slew, first [lrange $no_slew 0 2]"
}

# A clock pin that the timer reaches with no clock arrival is a register
# that this mode leaves unclocked, so its latency cannot be measured.
if {[llength $no_arrival]} {
  fault "[llength $no_arrival] register clock pins have no clock arrival, first [lrange $no_arrival 0 2]" \
    ${level}_clock_${mode}_arrival
}

# ===========================================================================
# Internal latency of hardened blocks
# ===========================================================================

# The block's Liberty view gives the insertion from its clock pin to its
# earliest and latest register as min_ and max_clock_tree_path arcs.
proc internal_latency {cell pin_name} {
  foreach path $::block_libraries {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text]} {
      continue
    }
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
      return {}
    }
    set text [string range $text $start end]
    set found {}
    foreach side {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;[^\x7d]*cell_rise[^\x7b]*\x7b\s*values\s*\(\s*"([-0-9.eE+]+)"} $side]
      if {![regexp $pattern $text -> value]} {
        return {}
      }
      lappend found $value
    }
    return $found
  }
  return {}
}

# ===========================================================================
# Report
# ===========================================================================

proc spread {entries index} {
  set values [lmap entry $entries {lindex $entry $index}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

proc worst {entries} {
  return [lindex [lsort -real -decreasing -index 0 $entries] 0]
}

set total_over 0
foreach clock $clocks {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  puts ""
  puts [format "clock %s, period %.1f ps" $clock $period]

  set limit $design_limit
  if {[dict exists $clock_limits $clock]} {
    set value [dict get $clock_limits $clock]
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }

  # Latency midway between early and late arrival, which takes out the
  # on-chip derate, so the spread is the tree's own skew.
  set register_count 0
  set all_low {}
  set all_high {}
  set row_latency [list - - - -]
  if {[dict exists $sinks $clock]} {
    set entries [dict get $sinks $clock]
    set register_count [llength $entries]
    lassign [spread $entries 0] low mean high
    set early_low [lindex [spread $entries 1] 0]
    set late_high [lindex [spread $entries 2] 2]
    set late_name [lindex [worst $entries] 3]
    set early_name [lindex [lsort -real -index 0 $entries] 0 3]
    puts [format "  %-34s %8d" "register clock pins" $register_count]
    puts [format "  %-34s %8.1f %8.1f %8.1f ps (min, mean, max)" "insertion delay" $low $mean $high]
    puts [format "  %-34s %8.1f ps, earliest %s, latest %s" "skew" [expr {$high - $low}] $early_name $late_name]
    puts [format "  %-34s %8.1f %8.1f ps (early, late)" "derated extremes" $early_low $late_high]
    lappend all_low $low
    lappend all_high $high
    set row_latency [list [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
  }

  if {[dict exists $blocks $clock]} {
    set entries [dict get $blocks $clock]
    lassign [spread $entries 0] low mean high
    puts [format "  %-34s %8d" "block clock pins" [llength $entries]]
    puts [format "  %-34s %8.1f %8.1f %8.1f ps (min, mean, max)" "arrival at block pins" $low $mean $high]
    foreach entry $entries {
      lassign $entry middle early late name pin
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set cell [[$inst getMaster] getName]
      set pin_name [get_property $pin lib_pin_name]
      set inside_low 0.0
      set inside_high 0.0
      if {$cell in $tree_blocks} {
        set internal [internal_latency $cell $pin_name]
        if {![llength $internal]} {
          fault "no clock tree path for $cell/$pin_name in $::block_libraries"
          continue
        }
        lassign $internal inside_low inside_high
      }
      lappend all_low [expr {$middle + $inside_low}]
      lappend all_high [expr {$middle + $inside_high}]
      puts [format "  %-34s %8.1f + %.1f to %.1f ps inside = %.1f to %.1f ps" $name $middle \
        $inside_low $inside_high [expr {$middle + $inside_low}] [expr {$middle + $inside_high}]]
    }
  }

  if {[llength $all_low] && [dict exists $blocks $clock]} {
    set low [tcl::mathfunc::min {*}$all_low]
    set high [tcl::mathfunc::max {*}$all_high]
    puts [format "  %-34s %8.1f %8.1f ps, skew %.1f ps" "all registers, blocks included" $low $high [expr {$high - $low}]]
    lset row_latency 3 [format %.1f [expr {$high - $low}]]
  }

  set entries [dict get $slews $clock]
  if {![llength $entries]} {
    puts "  no pin carries this clock"
    continue
  }
  set worst_sink [worst [lsearch -all -inline -index 1 $entries sink]]
  set worst_tree [worst [lsearch -all -inline -index 1 -not $entries sink]]
  set worst_all  [worst $entries]
  puts [format "  %-34s %8d" "pins in the clock network" [llength $entries]]
  if {[llength $worst_sink]} {
    puts [format "  %-34s %8.1f ps at %s" "worst slew at a register" [lindex $worst_sink 0] [lindex $worst_sink 2]]
  }
  if {[llength $worst_tree]} {
    puts [format "  %-34s %8.1f ps at %s (%s)" "worst slew in the tree" [lindex $worst_tree 0] [lindex $worst_tree 2] [lindex $worst_tree 1]]
  }

  set over 0
  set limit_text none
  if {$limit ne ""} {
    set limit_text [format %.1f $limit]
    foreach entry $entries {
      if {[lindex $entry 0] > $limit} {
        incr over
        if {$over <= 5} {
          puts [format "  over the limit: %.1f ps at %s" [lindex $entry 0] [lindex $entry 2]]
        }
      }
    }
    if {$over} {
      fault [format "%s: %d clock pins over the %.1f ps transition limit, worst %.1f ps at %s" \
        $clock $over $limit [lindex $worst_all 0] [lindex $worst_all 2]]
    } else {
      puts [format "  %-34s %8d of %d, limit %.1f ps" "pins over the limit" 0 [llength $entries] $limit]
    }
  }
  incr total_over $over

  # One row per clock for the table that make prints
  puts [format "ROW %-5s %-3s %-6s %-11s %6d %8s %8s %8s %7s %7.1f %7s %5s" $level $corner $mode $clock \
    $register_count {*}$row_latency [lindex $worst_all 0] $limit_text [expr {$limit eq "" ? "-" : $over}]]
}

puts ""
finish
