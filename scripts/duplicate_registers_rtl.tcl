# ===========================================================================
# duplicate_registers_rtl.tcl : two RTL registers as one plain flop
# ===========================================================================

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {DUPLICATE_REGISTERS DUPLICATE_SOURCES DUPLICATE_LIBERTY} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set registers $::env(DUPLICATE_REGISTERS)
if {[llength $registers] != 2} {
  puts "FAIL DUPLICATE_REGISTERS names [llength $registers] registers, not 2"
  exit 1
}
foreach file [concat $::env(DUPLICATE_SOURCES) $::env(DUPLICATE_LIBERTY)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# ===========================================================================
# Read and flatten
# ===========================================================================

# Kit cells and the bank as black boxes, the top read as synthesis reads it
foreach liberty $::env(DUPLICATE_LIBERTY) {
  yosys read_liberty -lib $liberty
}
yosys read_slang -D SYNTHESIS --ignore-assertions --top acq_top --blackboxed-module acq_tile \
  {*}$::env(DUPLICATE_SOURCES)
yosys hierarchy -top acq_top
yosys proc
yosys flatten

# opt_dff folds enables and synchronous resets into the cell type, so a
# plain $dff has neither. opt_clean leaves one name for each signal on
# the cell ports, so equal port text means one signal. No opt_merge runs,
# because it would merge the pair under test.
yosys opt_clean
yosys opt_dff
yosys opt_clean

# ===========================================================================
# Registers
# ===========================================================================

# Each register is the cell that drives its Q wire, read back as RTLIL
foreach register $registers {
  set text [yosys tee -q -s result.string dump w:$register %ci1:+\[Q\] w:* %d]
  set cells 0
  set type ""
  set parameters [dict create]
  set ports [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "attribute *" $line] || $line eq "end"} {
      continue
    }
    if {[regexp {^cell (\S+) (\S+)$} $line -> type cell_name]} {
      incr cells
    } elseif {[regexp {^parameter \\(\S+) (.+)$} $line -> key value]} {
      dict set parameters $key $value
    } elseif {[regexp {^connect \\(\S+) (.+)$} $line -> key value]} {
      dict set ports $key $value
    } else {
      fail "$register: unparsed line '$line'"
    }
  }

  if {$cells != 1} {
    fail "$register: $cells cells drive it, not 1"
    dict set found $register ""
    continue
  }
  puts "REGISTER $register  $type  CLK [dict get $ports CLK]  D [dict get $ports D]"
  if {$type ne {$dff}} {
    fail "$register is $type, not a plain \$dff without reset or enable"
  } elseif {[dict get $parameters WIDTH] != 1} {
    fail "$register: the driving cell is [dict get $parameters WIDTH] bits wide"
  } else {
    puts "PASS $register is a plain D flop"
  }
  dict set found $register [list [dict get $parameters CLK_POLARITY] [dict get $ports CLK] [dict get $ports D]]
}

# ===========================================================================
# Pair
# ===========================================================================

lassign $registers first second
lassign [dict get $found $first] first_polarity first_clock first_data
lassign [dict get $found $second] second_polarity second_clock second_data
if {$first_clock eq "" || $second_clock eq ""} {
  fail "pair not compared, a register was not found"
} else {
  if {$first_clock eq $second_clock && $first_polarity eq $second_polarity} {
    puts "PASS both clocked by $first_clock, same edge"
  } else {
    fail "clocks differ: $first_clock ($first_polarity) and $second_clock ($second_polarity)"
  }
  if {$first_data eq $second_data} {
    puts "PASS both D inputs are $first_data"
  } else {
    fail "D inputs differ: $first_data and $second_data"
  }
}

if {$failures > 0} {
  puts "DUPLICATE RTL FAIL ($failures)"
  exit 1
}
puts "DUPLICATE RTL PASS"
