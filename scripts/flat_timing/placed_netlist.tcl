# ===========================================================================
# placed_netlist.tcl : top netlist from a placed database
# ===========================================================================

read_db $::env(FLAT_PLACED_ODB)

# Well taps have no timing view
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] eq "CORE_WELLTAP" || [$cell getType] eq "CORE_SPACER"} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_PLACED_NETLIST)
