# ===========================================================================
# check_gate_enables.tcl : every clock gate's enable from its own clock
# ===========================================================================

# Reads a database of the top (CHECK_ODB, from synthesis on) with the slow
# corner's libraries and the mode func constraints, and traces the enable
# pin (ENA) of every clock gate (ICG cell) back to the start points of its
# fan-in. The check fails when a start point is a register clocked by
# another clock than the gate's own, or by none, or when a gate has no
# clock or no start point. The gates of the core clock are clocked near the
# root of the core tree, and a register of the AXI clock, which arrives
# late through the divider, loses about 390 ps of the core cycle into such
# an enable. An input port counts with the clock of its timed paths to the
# enable, which must be the gate's own or that clock's image at the port
# (a generated clock of the same period); a port without a timed path
# fails.
#
# With CHECK_NEGATIVE=1 the check first joins the enable of one gate of
# core_clk to the output of the AXI register GATE_OPEN (u_axi_regs), in the
# loaded netlist only, and must then fail.
#
# Environment: CHECK_ODB, CHECK_SDC, CHECK_TILE_LIB, PLATFORM_DIR,
# CHECK_NEGATIVE (optional).

foreach name {CHECK_ODB CHECK_SDC CHECK_TILE_LIB PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_gate_enables: $name is not set or names no file"
  }
}
set negative [expr {[info exists ::env(CHECK_NEGATIVE)] && $::env(CHECK_NEGATIVE) eq "1"}]

foreach vt {L R SL} {
  foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                   SEQ 220123 lib SIMPLE 211120 lib.gz} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_${release}.$suffix
    if {![file exists $file]} {
      error "check_gate_enables: no $file"
    }
    read_liberty $file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(CHECK_TILE_LIB)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ===========================================================================
# Negative run: one core gate's enable from the AXI register GATE_OPEN
# ===========================================================================

proc gate_cells {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

if {$negative} {
  set source ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_axi_regs/*gate_open* $name] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set source [$iterm getNet]
        }
      }
    }
  }
  if {$source eq ""} {
    error "check_gate_enables: negative run found no AXI register of GATE_OPEN"
  }
  set target ""
  foreach inst [gate_cells $block] {
    if {[string match u_window_reader* [$inst getName]]} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "check_gate_enables: negative run found no clock gate in u_window_reader"
  }
  set ena [$target findITerm ENA]
  $ena disconnect
  $ena connect $source
  puts "check_gate_enables: negative run, [$target getName]/ENA joined to [$source getName]"
}

set ::clock_tree_built 0
source $::env(CHECK_SDC)

# ===========================================================================
# Trace
# ===========================================================================

proc pin_clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

# A port's clock is the gate's own, or its image at the boundary: a clock
# generated with the same period (s_axi_aclk of axi_clk).
proc same_domain {port_clock gate_clock} {
  if {$port_clock eq $gate_clock} {
    return 1
  }
  set port [get_clocks $port_clock]
  set gate [get_clocks $gate_clock]
  return [expr {[get_property $port is_generated] \
                && abs([get_property $port period] - [get_property $gate period]) < 1e-3}]
}

# The clocks of the timed paths from an input port to a pin
proc port_clock_names {port pin} {
  set names {}
  foreach path_end [find_timing_paths -from $port -to $pin -path_delay max \
                      -group_path_count 100 -endpoint_path_count 100] {
    set clock [get_property $path_end startpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

set gates [gate_cells $block]
if {[llength $gates] == 0} {
  error "check_gate_enables: no clock gate (ICG cell) in the database"
}

set failures {}
set starts 0
set by_clock [dict create]
foreach inst $gates {
  set name [$inst getName]
  set clk_pin [get_pins -quiet "$name/CLK"]
  set ena_pin [get_pins -quiet "$name/ENA"]
  if {$clk_pin eq "" || $ena_pin eq ""} {
    lappend failures "$name: no CLK or ENA pin"
    continue
  }
  set gate_clocks [pin_clock_names $clk_pin]
  if {[llength $gate_clocks] != 1} {
    lappend failures "$name: clocked by {$gate_clocks}, not by one clock"
    continue
  }
  set gate_clock [lindex $gate_clocks 0]
  dict incr by_clock $gate_clock
  set points [get_fanin -to $ena_pin -flat -startpoints_only]
  if {[llength $points] == 0} {
    lappend failures "$name: no start point"
    continue
  }
  foreach point $points {
    incr starts
    set point_name [get_full_name $point]
    if {[$point is_top_level_port]} {
      set port_clocks [port_clock_names [get_ports [get_full_name $point]] $ena_pin]
      if {[llength $port_clocks] != 1 || ![same_domain [lindex $port_clocks 0] $gate_clock]} {
        lappend failures "$name ($gate_clock): port $point_name, timed from {$port_clocks}"
      }
      continue
    }
    set point_clocks [pin_clock_names $point]
    if {$point_clocks ne [list $gate_clock]} {
      lappend failures "$name ($gate_clock): start $point_name clocked by {$point_clocks}"
    }
  }
}

dict for {clock count} $by_clock {
  puts "check_gate_enables: $count gates of $clock"
}
puts "check_gate_enables: [llength $gates] gates, $starts start points read"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "check_gate_enables: FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "check_gate_enables: ... [expr {[llength $failures] - 50}] more"
  }
  error "check_gate_enables: [llength $failures] enable start points off their gate's clock"
}
puts "check_gate_enables: PASS"
