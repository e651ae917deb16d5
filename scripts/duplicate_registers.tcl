# ===========================================================================
# duplicate_registers.tcl : two netlist flops on one clock and data
# ===========================================================================

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {DUPLICATE_NETLIST DUPLICATE_CELLS DUPLICATE_TILE_LIB} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set cell_names $::env(DUPLICATE_CELLS)
if {[llength $cell_names] != 2} {
  puts "FAIL DUPLICATE_CELLS names [llength $cell_names] cells, not 2"
  exit 1
}

# ===========================================================================
# Libraries and netlist
# ===========================================================================

# The flow's slow corner at every threshold voltage, the window bank and the tile
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set matches [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $matches] != 1} {
      puts "FAIL [llength $matches] libraries for $group $vt in $library_dir"
      exit 1
    }
    lappend libraries {*}$matches
  }
}
lappend libraries $library_dir/fakeram_256x64.lib $::env(DUPLICATE_TILE_LIB)

foreach file [concat $libraries [list $::env(DUPLICATE_NETLIST)]] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(DUPLICATE_NETLIST)
link_design acq_top
puts "NETLIST $::env(DUPLICATE_NETLIST)"

# ===========================================================================
# Net behind buffers
# ===========================================================================

# Follows a pin's net back through buffers to the first net whose driver
# is a port or another cell. Returns that net and the buffers passed.
proc source_net {pin} {
  set net [get_nets -of_objects $pin]
  set buffers {}
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set driver_cell [get_cells -of_objects $drivers]
    set library_cell [get_lib_cells -of_objects $driver_cell]
    if {![$library_cell is_buffer]} {
      break
    }
    lappend buffers [get_full_name $driver_cell]
    set inputs [get_pins -of_objects $driver_cell -filter "direction == input"]
    set net [get_nets -of_objects $inputs]
  }
  return [list [get_full_name $net] $buffers]
}

# ===========================================================================
# Flops
# ===========================================================================

foreach name $cell_names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail "no cell $name in the netlist"
    continue
  }
  set master [get_full_name [get_lib_cells -of_objects $cell]]
  foreach pin_name {CLK D SE} {
    set pin [get_pins -quiet $name/$pin_name]
    if {[llength $pin] != 1} {
      fail "$name ($master) has no pin $pin_name"
      continue
    }
    set nets($name,$pin_name) [get_full_name [get_nets -of_objects $pin]]
    if {$pin_name eq "CLK"} {
      puts [format "PIN %-40s %-4s %-28s" $name $pin_name $nets($name,$pin_name)]
      continue
    }
    lassign [source_net $pin] sources($name,$pin_name) through
    puts [format "PIN %-40s %-4s %-28s source %-28s through %s" $name $pin_name \
      $nets($name,$pin_name) $sources($name,$pin_name) [expr {[llength $through] ? $through : "-"}]]
  }
}

# ===========================================================================
# Pair
# ===========================================================================

# The clock pins must share one net. Data and scan enable may reach their
# shared net through buffers. The scan enable is compared too, because
# the scan flops take D only while it is low.
lassign $cell_names first second
if {![info exists nets($first,CLK)] || ![info exists nets($second,CLK)]} {
  fail "clock pins not compared, a flop or pin is missing"
} elseif {$nets($first,CLK) eq $nets($second,CLK)} {
  puts "PASS both CLK pins on $nets($first,CLK)"
} else {
  fail "CLK pins on $nets($first,CLK) and $nets($second,CLK)"
}

foreach pin_name {D SE} {
  if {![info exists sources($first,$pin_name)] || ![info exists sources($second,$pin_name)]} {
    fail "$pin_name pins not compared, a flop or pin is missing"
  } elseif {$sources($first,$pin_name) eq $sources($second,$pin_name)} {
    puts "PASS both $pin_name pins reach $sources($first,$pin_name) through buffers only"
  } else {
    fail "$pin_name pins reach $sources($first,$pin_name) and $sources($second,$pin_name)"
  }
}

if {$failures > 0} {
  puts "DUPLICATE NETLIST FAIL ($failures)"
  exit 1
}
puts "DUPLICATE NETLIST PASS"
