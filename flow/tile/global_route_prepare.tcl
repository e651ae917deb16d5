# ===========================================================================
# global_route_prepare.tcl : repair margins and pin strip at global route
# ===========================================================================

# Extraction reads slews up to 5% over the global-route estimate on the
# correlators' wide fan-outs, so the repair at this stage aims below the
# Liberty limit. Detailed routing also took up to 17 ps of setup from the
# reduction's peak compare and 9 ps of hold from the port and chain inputs,
# so this repair keeps wider margins than the one after the tree. Earlier
# stages keep their own settings.
set ::env(SLEW_MARGIN)        $::env(TILE_GRT_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(TILE_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(TILE_GRT_HOLD_MARGIN)

# ===========================================================================
# Pin strip
# ===========================================================================

source [file join [file dirname [info script]] pin_strip.tcl]
