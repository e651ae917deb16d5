# ===========================================================================
# view_sdc.tcl : a level's SDC without its port drivers, for timing views
# ===========================================================================

# A timing view must not carry the driver that the level's own SDC assumes
# on its clock and inputs, or every arc gains that buffer's delay (about
# 25 ps) and the next level reads hold from the view that much too well.
# The driver lines are left out of a copy, which is read, and the ports get
# the edge rate that the next level must deliver at most (ps): data_slew on
# the inputs, clock_slew on the clock ports.
proc read_view_sdc {source copy data_slew clock_slew} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $copy w]
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $handle $line
  }
  close $handle
  if {$dropped == 0} {
    utl::error FLW 972 "No set_driving_cell found in $source; the view copy would be unchanged."
  }
  read_sdc $copy
  set_input_transition $data_slew [all_inputs]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_input_transition $clock_slew [get_ports [get_full_name $source]]
    }
  }
}
