# ===========================================================================
# clock_prepare.tcl : tile cover for the legalizer, banks off the tree
# ===========================================================================

source [file join [file dirname [info script]] tile_cover.tcl]

# The tree builder puts the banks on one macro tree with the tiles, which
# clocks a bank well before the registers that read it. Their clock pins
# leave the net here, and the tree's hook hangs each on the register tree
# next to it.
set block [ord::get_db_block]
set ::top_bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 990 "Bank [$inst getName] has no clock net."
  }
  lappend ::top_bank_clocks [list $pin [$net getName]]
  $pin disconnect
}
if {[llength $::top_bank_clocks] != 4} {
  utl::error FLW 991 "Found [llength $::top_bank_clocks] bank clock pins, not 4."
}
utl::info FLW 992 "Bank clock pins taken off the tree: [llength $::top_bank_clocks]."

# The test clock muxes carry core_clk on their B side. The tree builder
# would take the ADC and AXI registers behind them as core_clk sinks and
# delay them to match; the B pins leave the net for the tree and return to
# the register tree's root afterwards.
set ::top_mux_test_pins {}
foreach inst [$block getInsts] {
  if {![string match *_clock_mux/u_mux [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm B1]
  if {[[$pin getNet] getName] ne "core_clk"} {
    utl::error FLW 988 "[$inst getName] B1 is on [[$pin getNet] getName], not core_clk."
  }
  lappend ::top_mux_test_pins $pin
  $inst setDoNotTouch 0
  $pin disconnect
}
if {[llength $::top_mux_test_pins] != 2} {
  utl::error FLW 989 "Found [llength $::top_mux_test_pins] test clock mux inputs, not 2."
}
