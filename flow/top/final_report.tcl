# ===========================================================================
# final_report.tcl : extracted timing at both corners
# ===========================================================================

# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. Each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set file_name $::env(REPORTS_DIR)/final_summary.txt
set handle [open $file_name w]
puts $handle "setup_ws_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts $handle "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
puts $handle "hold_ws_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]"
puts $handle "hold_ws_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]"
close $handle

set file_name $::env(REPORTS_DIR)/final_electrical.txt
close [open $file_name w]
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -corner $corner >> $file_name
}
