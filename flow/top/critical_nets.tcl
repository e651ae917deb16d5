# ===========================================================================
# critical_nets.tcl : nets on near-critical setup paths, mode func at SS
# ===========================================================================

# The hold sessions of mode shift must not slow a path that mode func needs.
# Their repair put up to 100 ps of buffers on det_ready's input net, and the
# result queue's setup at SS in mode func went from -5.9 to -40.9 ps. This
# session lists every net on a path of mode func whose setup slack at SS is
# below TOP_PROTECT_SLACK, and the shift sessions leave those nets alone.
#
# Environment: TOP_TILE_VIEWS, TOP_SDC, TOP_ODB_IN, TOP_PROTECT_SLACK (ps),
# TOP_PROTECT_NETS (output), PLATFORM_DIR.

foreach name {TOP_TILE_VIEWS TOP_SDC TOP_ODB_IN TOP_PROTECT_SLACK TOP_PROTECT_NETS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "critical_nets.tcl: $name is not set"
  }
}

# ===========================================================================
# Slow corner
# ===========================================================================

foreach vt {L R SL} {
  foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                   SEQ 220123 lib SIMPLE 211120 lib.gz} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_${release}.$suffix
    if {![file exists $file]} {
      error "critical_nets.tcl: no $file"
    }
    read_liberty $file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_slow.lib

read_db $::env(TOP_ODB_IN)
source [file join [file dirname [info script]] .. tile wire_rc.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# ===========================================================================
# Nets
# ===========================================================================

# A port's net carries the port's name.
set nets [dict create]
set paths [find_timing_paths -path_delay max -slack_max $::env(TOP_PROTECT_SLACK) \
             -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne ""} {
      dict set nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
}

set file [open $::env(TOP_PROTECT_NETS) w]
foreach name [lsort [dict keys $nets]] {
  puts $file $name
}
close $file
puts "critical_nets: [llength $paths] paths below $::env(TOP_PROTECT_SLACK) ps at SS,\
  [dict size $nets] nets kept from the shift sessions"
