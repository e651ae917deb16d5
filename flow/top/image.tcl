# ===========================================================================
# image.tcl : picture of the routed top
# ===========================================================================

read_db $::env(TOP_ODB)

# Supply nets and the power-only layers hidden, so that the signal routing
# in the spine and the cavities shows.
set hidden {}
foreach option {Nets/Power Nets/Ground Misc/Instances/Names Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $option false]
}
save_image -width 2000 {*}$hidden $::env(TOP_IMAGE)
