# ===========================================================================
# final_prepare.tcl : resistance of the power-only layers
# ===========================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on that (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock balance marks the AXI divider's cells don't-touch, and
# global_connect leaves a don't-touch cell alone, so a cell that the balance
# adds after its own global_connect (the divider's scan buffer) has no
# supply net. Every don't-touch cell is released for the final report's
# global_connect and marked again after it; a supply pin that is still on
# no net stops the stage.
set top_kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend top_kept_cells $inst
  }
}
global_connect
foreach inst $top_kept_cells {
  $inst setDoNotTouch 1
}
set top_loose_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend top_loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $top_loose_supplies] > 0} {
  error "final_prepare.tcl: supply pins on no net: [lrange $top_loose_supplies 0 9]"
}
puts "final_prepare: [llength $top_kept_cells] don't-touch cells joined to the grid"
