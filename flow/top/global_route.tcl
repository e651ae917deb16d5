# ===========================================================================
# global_route.tcl : routed estimate report and overflow gate
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

source [file join [file dirname [info script]] route_overflow.tcl]
lassign [top_route_overflow $::global_route_congestion_report \
  [file join $::env(LOG_DIR) 5_1_grt.tmp.log]] overflow entries source
if {$overflow > $::env(TOP_GRT_OVERFLOW_MAX)} {
  utl::error FLW 994 "Global route leaves $overflow overflow units in $entries gcells,\
    over $::env(TOP_GRT_OVERFLOW_MAX)."
}
utl::info FLW 995 "Global route leaves $overflow overflow units in $entries gcells ($source)."
