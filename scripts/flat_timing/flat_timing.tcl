# ===========================================================================
# flat_timing.tcl : top and tiles timed flat, one mode and corner
# ===========================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out      $::env(FLAT_OUT)
set top_spef $::env(FLAT_TOP_SPEF)
file mkdir $out

proc need_file {path} {
  if {![file readable $path]} {
    error "flat_timing: missing input $path"
  }
  return $path
}

# Inputs, all named at once when some are missing
set inputs [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) {*}$::env(FLAT_EXTRA_SDC)]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  error "flat_timing: missing input [join $missing {, missing input }]"
}

# Every figure goes to figures.txt as one key and one value.
set figures [open $out/figures.txt.new w]
proc figure {key value} {
  puts $::figures [format "%-32s %s" $key $value]
}
figure mode   $mode
figure corner $corner

# ===========================================================================
# Libraries
# ===========================================================================

# The stock cell sets of the kit, the same that the flow reads at this corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $groups {
    read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
  }
}

# The window bank has a single view; the SDC doubles its derate.
read_liberty [need_file $lib_dir/fakeram_256x64.lib]

# ===========================================================================
# Netlists and parasitics
# ===========================================================================

read_verilog [need_file $::env(FLAT_TILE_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
link_design acq_top

set tiles {}
foreach column {0 1 2 3} {
  foreach row {0 1} {
    set name "g_column\[$column\].g_row\[$row\].u_tile"
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "acq_tile"} {
      error "flat_timing: no acq_tile instance $name in the top netlist"
    }
    lappend tiles $name
    set label($name) c${column}r${row}
  }
}
if {[llength [get_cells -filter "ref_name == acq_tile" *]] != [llength $tiles]} {
  error "flat_timing: the top holds other acq_tile instances than g_column\[0..3\].g_row\[0..1\].u_tile"
}

# The top's SPEF goes first. Read after the tiles' SPEFs, it left every net
# across a tile port without wire (2,059 nets in flat-timing-4).
set tile_spef [need_file $::env(FLAT_TILE_SPEF)]
proc read_parasitics {tiles top_spef tile_spef} {
  if {$top_spef ne "none"} {
    read_spef [need_file $top_spef]
  }
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
read_parasitics $tiles $top_spef $tile_spef
figure top_netlist $::env(FLAT_TOP_NETLIST)
figure top_spef    $top_spef
figure tile_spef   $tile_spef

# ===========================================================================
# Constraints
# ===========================================================================

# The top's tree is built, so the SDC propagates every clock and counts the
# port budgets from the register nearest the mean arrival. Flat, that mean
# also covers the tiles' registers.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [need_file $::env(FLAT_SDC)]
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc [need_file $extra]
}
set_propagated_clock [all_clocks]

# The SDC sets port loads after the SPEFs were read, and a load set later
# is timed wrongly until they are read again.
read_parasitics $tiles $top_spef $tile_spef

# Scan enable
#
# The tile's own SDC holds scan_en by case analysis at its port. Flat, the
# top's case analysis on its scan_en port must reach that net in every tile.
set expected [expr {$mode eq "shift" ? 1 : 0}]
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_nets $tile/scan_en]] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne $expected} {
      error "flat_timing: [get_full_name $pin] is $value in mode $mode, not $expected"
    }
  }
}
figure tile_scan_en $expected

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in mode shift every register behind a gate would go untimed. The case
# moves from the port to the SE pins of the scan flops, and the gates' SE
# pins stay free. FLAT_SCAN_CASE=port keeps the SDC's own case.
if {$mode eq "shift" && $::env(FLAT_SCAN_CASE) ne "port"} {
  set scan_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"]] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend scan_pins $pin
    }
  }
  if {![llength $scan_pins]} {
    error "flat_timing: no scan flop SE pin to hold at 1"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_pins
  figure scan_enable_case "[llength $scan_pins] scan flop SE pins"
} else {
  figure scan_enable_case "port scan_en"
}

# ===========================================================================
# Parasitic annotation
# ===========================================================================

# Without the top SPEF every net that touches the top is unannotated, so
# only nets inside one tile are judged then. A driver without a load (the
# tree's dummy loads) has no net to annotate and is left out.
proc unit_of {name} {
  if {[regexp {^g_column\\?\[(\d)\\?\]\.g_row\\?\[(\d)\\?\]\.u_tile/} $name -> column row]} {
    return c${column}r${row}
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  } elseif {[llength [get_pins -quiet $name]]} {
    set pin [get_pins $name]
  } else {
    error "flat_timing: the annotation report names $name, which is no pin"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr loads
    }
  }
  $connected finish
  return [expr {$loads > 0}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.txt w]
puts -nonewline $handle $annotation
close $handle

set section ""
set counts [dict create unannotated 0 partial 0]
array set judged {unannotated 0 partial 0}
array set left_out {unannotated 0 partial 0 no_load 0}
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    incr listed_drivers(unannotated)
    set unit [unit_of $driver]
    if {$unit in {top port} && $top_spef eq "none"} {
      incr left_out(unannotated)
    } elseif {![has_load $driver]} {
      incr left_out(no_load)
    } else {
      incr judged(unannotated)
      puts "unannotated driver $driver"
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    incr listed_drivers(partial)
    set driver_unit [unit_of $driver]
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {$top_spef eq "none" && ($driver_unit ne [unit_of $load] || $driver_unit in {top port})} {
      incr left_out(partial)
    } else {
      incr judged(partial)
      puts "unannotated load $load of $driver"
    }
  } else {
    error "flat_timing: unexpected line in the annotation report: '$line'"
  }
}
foreach kind {unannotated partial} {
  set listed [expr {[info exists listed_drivers($kind)] ? $listed_drivers($kind) : 0}]
  if {$listed != [dict get $counts $kind]} {
    error "flat_timing: the annotation report counts [dict get $counts $kind] $kind drivers and lists $listed"
  }
}
figure unannotated_drivers          [dict get $counts unannotated]
figure partially_annotated_drivers  [dict get $counts partial]
figure unannotated_judged           [expr {$judged(unannotated) + $judged(partial)}]
figure unannotated_without_load     $left_out(no_load)
figure unannotated_top_not_judged   [expr {$left_out(unannotated) + $left_out(partial)}]

# ===========================================================================
# Slack
# ===========================================================================

# Times in ps, the kit's time unit. OpenSTA gives 1e30 where no path exists.
proc time_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "flat_timing: time '$value' is no finite number"
  }
  return [format %.1f $value]
}

figure setup_wns_ps [time_ps [worst_slack -max]]
figure setup_tns_ps [time_ps [total_negative_slack -max]]
figure hold_wns_ps  [time_ps [worst_slack -min]]
figure hold_tns_ps  [time_ps [total_negative_slack -min]]

# ===========================================================================
# Clock at the tile pins
# ===========================================================================

# Each tile's clock pin feeds two root buffers. Where their clocks part at a
# clock source (a port, before the top has a tree), reconvergence pessimism
# is not removed, so every tile path between the two roots loses the spread
# between late and early arrival at that point.
set arrivals {}
set spread 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_nets $tile/core_clk]] {
    set late  [time_ps [get_property $pin arrival_max_rise]]
    set early [time_ps [get_property $pin arrival_min_rise]]
    lappend arrivals $late
    set spread [expr {max($spread, $late - $early)}]
  }
}
figure tile_clock_late_min_ps [tcl::mathfunc::min {*}$arrivals]
figure tile_clock_late_max_ps [tcl::mathfunc::max {*}$arrivals]
figure tile_clock_spread_ps   [format %.1f $spread]

# ===========================================================================
# Unconstrained endpoints and unclocked registers
# ===========================================================================

# check_setup gives a count and then one indented name a line.
proc setup_check {option pattern file} {
  with_output_to_variable text { check_setup -verbose $option }
  set handle [open $::out/$file w]
  puts -nonewline $handle $text
  close $handle

  set count 0
  set listed 0
  foreach line [split [string trimright $text \n] \n] {
    if {$line eq ""} continue
    if {[regexp "^Warning: There (?:is|are) (\\d+) $pattern\\.\$" $line -> count]} continue
    if {[regexp {^  (\S+)$} $line]} {
      incr listed
      continue
    }
    error "flat_timing: unexpected line from check_setup $option: '$line'"
  }
  if {$listed != $count} {
    error "flat_timing: check_setup $option counts $count and lists $listed"
  }
  return $count
}

# A register whose clock pin has a clock but no arrival on its active edge
# is timed nowhere, and check_setup does not count it.
proc active_edges {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  return [lsort -unique $found]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set stopped 0
foreach pin [all_registers -clock_pins] {
  foreach edge [active_edges $pin] {
    if {![finite [get_property $pin arrival_max_$edge]]} {
      incr stopped
      if {$stopped <= 20} {
        puts "no clock arrival at [get_full_name $pin] ($edge)"
      }
      break
    }
  }
}
figure registers_without_clock_arrival $stopped

figure unconstrained_endpoints [setup_check -unconstrained_endpoints {unconstrained endpoints?} unconstrained.txt]
figure unclocked_register_pins [setup_check -no_clock {unclocked register/latch pins?} unclocked.txt]

# ===========================================================================
# Worst paths
# ===========================================================================

# Each path is named by its start and end and by the units that they lie
# in (a tile, top or port), so a path across a tile boundary shows.
proc crossing {path_end} {
  set from [unit_of [get_full_name [get_property $path_end startpoint]]]
  set to   [unit_of [get_full_name [get_property $path_end endpoint]]]
  return [expr {$from eq $to ? "inside" : "crosses"}]
}

proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  return [format "%9s  %-8s %-5s %-5s %s -> %s" \
    [time_ps [get_property $path_end slack]] [crossing $path_end] \
    [unit_of $start] [unit_of $end] $start $end]
}

set handle [open $out/paths.txt w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts $handle "$check, worst endpoints"
  set rank 0
  foreach path_end $ends {
    if {[incr rank] > 10} break
    puts $handle "  [describe $path_end]"
  }
  if {$rank} {
    set worst [lindex $ends 0]
    figure ${check}_worst_path "[crossing $worst] [unit_of [get_full_name [get_property $worst startpoint]]]>[unit_of [get_full_name [get_property $worst endpoint]]]"
  } else {
    figure ${check}_worst_path none
  }
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} > $out/$check.rpt
}

# Worst paths through a tile's ports, the ones that no level run times whole
set ports {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {![string match */core_clk [get_full_name $pin]]} {
      lappend ports $pin
    }
  }
}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -through $ports \
    -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    error "flat_timing: no $check path through a tile port"
  }
  puts $handle "$check, worst endpoints of paths through a tile port"
  foreach path_end [lrange $ends 0 9] {
    puts $handle "  [describe $path_end]"
  }
  figure ${check}_boundary_ps [time_ps [get_property [lindex $ends 0] slack]]
}

# Worst path inside each tile, for comparison with the tile's own sign-off
foreach tile $tiles {
  set cells [get_cells $tile/*]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack \
      -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "flat_timing: no $check path inside $tile"
    }
    puts $handle "$check inside $label($tile): [describe [lindex $ends 0]]"
    figure ${check}_inside_$label($tile)_ps [time_ps [get_property [lindex $ends 0] slack]]
  }
}
close $handle

close $figures
file rename -force $out/figures.txt.new $out/figures.txt
