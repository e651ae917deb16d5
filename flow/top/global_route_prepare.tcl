# ===========================================================================
# global_route_prepare.tcl : tile cover and repair margins at global route
# ===========================================================================

source [file join [file dirname [info script]] tile_cover.tcl]

# Detailed routing takes some setup and hold from the repaired estimate, so
# this repair keeps wider margins than the one after the tree.
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(TOP_GRT_HOLD_MARGIN)
