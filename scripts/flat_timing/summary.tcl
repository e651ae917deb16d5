# ===========================================================================
# summary.tcl : flat timing table and verdict
# ===========================================================================

# tclsh scripts/flat_timing/summary.tcl OUT LIMIT SESSION...

lassign $argv out limit
set sessions [lrange $argv 2 end]
set faults {}

# Keys that every session writes, and the form of their values
set number {^-?\d+(\.\d+)?$}
set count  {^\d+$}
set forms [dict create \
  mode                        {^(func|shift)$} \
  corner                      {^(SS|FF)$} \
  top_netlist                 {^\S+$} \
  top_spef                    {^\S+$} \
  tile_spef                   {^\S+$} \
  tile_scan_en                {^[01]$} \
  scan_enable_case            {^(port scan_en|\d+ scan flop SE pins)$} \
  registers_without_clock_arrival $count \
  unannotated_drivers         $count \
  partially_annotated_drivers $count \
  unannotated_judged          $count \
  unannotated_without_load    $count \
  unannotated_top_not_judged  $count \
  setup_wns_ps                $number \
  setup_tns_ps                $number \
  hold_wns_ps                 $number \
  hold_tns_ps                 $number \
  setup_boundary_ps           $number \
  hold_boundary_ps            $number \
  tile_clock_late_min_ps      $number \
  tile_clock_late_max_ps      $number \
  tile_clock_spread_ps        $number \
  unconstrained_endpoints     $count \
  unclocked_register_pins     $count \
  setup_worst_path            {^(none|(inside|crosses) [a-z0-9]+>[a-z0-9]+)$} \
  hold_worst_path             {^(none|(inside|crosses) [a-z0-9]+>[a-z0-9]+)$} \
  resources                   {^\d+(\.\d+)? s \d+ KB$}]
foreach column {0 1 2 3} {
  foreach row {0 1} {
    dict set forms setup_inside_c${column}r${row}_ps $number
    dict set forms hold_inside_c${column}r${row}_ps  $number
  }
}

# ===========================================================================
# Read each session
# ===========================================================================

# A line that does not parse, or a key that is missing, fails the run.
proc read_figures {session} {
  global forms faults
  set values {}
  foreach file [list $session/figures.txt $session/resources.txt] {
    if {![file readable $file]} {
      lappend faults "$file is missing"
      continue
    }
    set handle [open $file]
    foreach line [split [string trimright [read $handle] \n] \n] {
      if {![regexp {^(\S+)\s+(\S.*)$} $line -> key value] || ![dict exists $forms $key]} {
        lappend faults "$file: unparsed line '$line'"
        continue
      }
      if {![regexp [dict get $forms $key] $value]} {
        lappend faults "$file: $key has the value '$value'"
        continue
      }
      dict set values $key $value
    }
    close $handle
  }
  foreach key [dict keys $forms] {
    if {![dict exists $values $key]} {
      lappend faults "$session: no figure $key"
      dict set values $key ?
    }
  }
  return $values
}

set table {}
foreach session $sessions {
  set values [read_figures $session]
  lappend table $values
  set name [file tail $session]

  foreach key [dict keys $values] {
    if {[regexp {^(setup|hold)_.*_ps$} $key] && [string is double -strict [dict get $values $key]] \
        && [dict get $values $key] < 0} {
      lappend faults "$name: $key [dict get $values $key] ps"
    }
  }
  set stopped [dict get $values registers_without_clock_arrival]
  if {[string is integer -strict $stopped] && $stopped > 0} {
    lappend faults "$name: $stopped registers without clock arrival"
  }
  set judged [dict get $values unannotated_judged]
  if {[string is integer -strict $judged] && $judged > $limit} {
    lappend faults "$name: $judged unannotated nets, more than $limit"
  }
}

# ===========================================================================
# Table
# ===========================================================================

proc worst_inside {values check} {
  set worst {}
  dict for {key value} $values {
    if {[string match ${check}_inside_*_ps $key] && [string is double -strict $value]} {
      lappend worst $value
    }
  }
  if {![llength $worst]} {
    return ?
  }
  return [tcl::mathfunc::min {*}$worst]
}

set handle [open $out/summary.txt.new w]
set columns "%-5s %-6s %9s %11s %9s %11s %10s %9s %10s %9s %-20s %-20s %13s %9s %10s %11s %7s %4s"
puts $handle [format $columns mode corner setup_wns setup_tns hold_wns hold_tns tile_setup tile_hold \
  port_setup port_hold \
  setup_worst hold_worst unconstrained unclocked no_arrival unannotated seconds GB]
foreach values $table {
  lassign [dict get $values resources] seconds - kilobytes
  set gigabytes [expr {[string is integer -strict $kilobytes] ? [format %.1f [expr {$kilobytes / 1048576.0}]] : "?"}]
  puts $handle [format $columns \
    [dict get $values mode] [dict get $values corner] \
    [dict get $values setup_wns_ps] [dict get $values setup_tns_ps] \
    [dict get $values hold_wns_ps] [dict get $values hold_tns_ps] \
    [worst_inside $values setup] [worst_inside $values hold] \
    [dict get $values setup_boundary_ps] [dict get $values hold_boundary_ps] \
    [dict get $values setup_worst_path] [dict get $values hold_worst_path] \
    [dict get $values unconstrained_endpoints] [dict get $values unclocked_register_pins] \
    [dict get $values registers_without_clock_arrival] \
    [dict get $values unannotated_judged] \
    $seconds $gigabytes]
}
puts $handle ""
foreach values $table {
  puts $handle [format "%-5s %-2s  clock at the tile pins: late arrival %s to %s ps, late less early at most %s ps" \
    [dict get $values mode] [dict get $values corner] [dict get $values tile_clock_late_min_ps] \
    [dict get $values tile_clock_late_max_ps] [dict get $values tile_clock_spread_ps]]
}
puts $handle ""
puts $handle "Slack in ps. tile_setup and tile_hold are the worst paths that start and end inside one tile,"
puts $handle "port_setup and port_hold the worst paths through a tile port."
puts $handle "setup_worst and hold_worst give the units of the worst path (tile c0r0 to c3r1, top or port) and whether it crosses a boundary."
puts $handle "no_arrival counts registers whose active clock edge arrives nowhere, unannotated the judged nets that no SPEF covers."
set first [lindex $table 0]
puts $handle "Top netlist [dict get $first top_netlist], top SPEF [dict get $first top_spef]."
if {[dict get $first top_spef] eq "none"} {
  puts $handle "No top SPEF was read: top wires are unannotated, and only nets inside a tile are judged."
}
foreach fault $faults {
  puts $handle "FAIL $fault"
}
puts $handle [expr {[llength $faults] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $handle
file rename -force $out/summary.txt.new $out/summary.txt

set handle [open $out/summary.txt]
puts -nonewline [read $handle]
close $handle
exit [expr {[llength $faults] ? 1 : 0}]
