# ===========================================================================
# fill_prepare.tcl : tile cover for the filler placement
# ===========================================================================

source [file join [file dirname [info script]] tile_cover.tcl]
