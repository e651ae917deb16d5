# ===========================================================================
# global_route.tcl : routed-estimate report and the gate to detailed routing
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Detailed routing starts only from a global route that has nearly closed
# timing. Setup reads better after extraction.
set setup [format %.1f [sta::worst_slack -max -corner slow]]
set hold  [format %.1f [sta::worst_slack -min -corner fast]]
if {$setup < $::env(TOP_GRT_SETUP_FLOOR) || $hold < $::env(TOP_GRT_HOLD_FLOOR)} {
  utl::error FLW 996 "Global route leaves setup $setup ps and hold $hold ps, below the floors\
    $::env(TOP_GRT_SETUP_FLOOR) and $::env(TOP_GRT_HOLD_FLOOR) ps."
}
utl::info FLW 997 "Global route leaves setup $setup ps at slow and hold $hold ps at fast."
