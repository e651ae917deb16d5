# ===========================================================================
# handoff.tcl : the top's abstract and timing view of one corner
# ===========================================================================

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output.
set corner  $::env(HANDOFF_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $library/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $::env(HANDOFF_TILE_LIB)

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ===========================================================================
# Constraints
# ===========================================================================

# The engine's view is characterized at the same port edges as the tile's
# (flow/tile/abstract.tcl): 150 ps at the data inputs and 40 ps at the
# clock inputs.
set ::clock_tree_built 1
source flow/view_sdc.tcl
read_view_sdc constraints/top_func.sdc $::env(HANDOFF_DIR)/acq_top_view_$corner.sdc 150 40
set_propagated_clock [all_clocks]

# ===========================================================================
# Views
# ===========================================================================

set name [string map {SS slow FF fast TT typical} $corner]
write_timing_model -library_name acq_top_$corner $::env(HANDOFF_DIR)/acq_top_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/acq_top.lef
}
