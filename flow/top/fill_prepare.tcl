# ===========================================================================
# fill_prepare.tcl : tile cover for the filler placement, keep-out removed
# ===========================================================================

source [file join [file dirname [info script]] tile_cover.tcl]

# Every wire is laid, so the keep-out along the tiles' pin edges goes
# (tile_keepout.tcl); it stops here if any of its strips is missing.
source [file join [file dirname [info script]] tile_keepout.tcl]
remove_tile_keepout
