# ===========================================================================
# eco.tcl : timing ECO on the routed top, one corner a session
# ===========================================================================

# Runs on the detailed route's database in five sessions, each with its
# own TOP_ECO_STEP:
#
#   SS1    slow corner alone: slew and load, setup, then hold that keeps
#          setup at SS
#   FF1    fast corner alone: hold
#   SS2    slow corner alone: slew and load, then setup by sizing only, so
#          that the hold buffers of FF1 stay
#   FF2    fast corner alone: hold, for what SS2 sped up
#   ROUTE  the top is routed again, global and detailed, with the new
#          cells, its layers assigned by resistance on the slow corner's
#          timing, inside the keep-out of tile_keepout.tcl; then setup at
#          SS is read on the new wires
#
# Setup is repaired to TOP_ECO_SETUP_MARGIN (ps) over zero.
#
# On the routed wires of the second pass, 1,103 pins were over the slew
# limit at SS (top-signoff-2), most of them on hold buffers and long nets
# of the detector and the window reader. Setup repair on those wires took
# the worst setup at SS from -249.7 to -181.4 ps by sizing alone
# (top-eco-5).
#
# Hold in mode shift is not repaired here. A trial that also repaired slew
# at SS and hold in mode shift, one corner and mode a session
# (top-eco-3), cleared the shift-mode hold misses but put its buffers on
# paths from the AXI to the core registers, and left setup at SS in mode
# func at -645.1 ps against -279.5 ps.
#
# The timing sessions read the routed wires' parasitics by extraction. New
# and resized cells are placed with every other cell locked, and the nets
# on their pins are listed in TOP_ECO_NETS.
#
# Environment: TOP_ECO_STEP, TOP_ECO_IN, TOP_ECO_OUT, TOP_ECO_NETS,
# TOP_TILE_VIEWS, TOP_SDC, TOP_DONT_USE, TOP_HOLD_MARGIN (ps),
# TOP_ECO_ROUTE_ITERATIONS, TOP_ECO_GRT_ITERATIONS, TOP_ECO_DRC (report),
# TOP_ECO_SLEW_MARGIN (percent), TOP_ECO_SETUP_MARGIN (ps), PLATFORM_DIR.

foreach name {TOP_ECO_STEP TOP_ECO_IN TOP_ECO_OUT TOP_ECO_NETS TOP_ECO_SLEW_MARGIN TOP_ECO_SETUP_MARGIN
              PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}
set step $::env(TOP_ECO_STEP)
set here [file dirname [info script]]

# ===========================================================================
# Timing sessions
# ===========================================================================

# The libraries of one corner, with the tile's view of that corner
proc eco_read_corner {corner} {
  foreach name {TOP_TILE_VIEWS TOP_SDC TOP_DONT_USE TOP_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "eco.tcl: $name is not set"
    }
  }
  set tile_view [dict get {SS slow FF fast} $corner]
  foreach vt {L R SL} {
    foreach {family release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                     SEQ 220123 lib SIMPLE 211120 lib.gz} {
      set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.$suffix
      if {![file exists $file]} {
        error "eco.tcl: no $file"
      }
      read_liberty $file
    }
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_${tile_view}.lib
}

# The routed wires' parasitics, which the timer reads only through a SPEF
# file
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TOP_ECO_OUT)].spef
  write_spef $spef
  read_spef $spef
}

proc eco_timing_session {corner repairs} {
  global here
  eco_read_corner $corner
  read_db $::env(TOP_ECO_IN)
  source [file join $here .. tile wire_rc.tcl]
  source [file join $here tile_cover.tcl]
  set_dont_use $::env(TOP_DONT_USE)

  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  eco_extract

  set block [ord::get_db_block]
  puts "eco: $corner before, setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps"

  # Every cell as it stands, to find what the repair adds or changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The stage runs before fill; any filler would leave no room.
  remove_fillers
  if {"design" in $repairs} {
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
    puts "eco: $corner after slew and load repair, setup [format %.1f [sta::worst_slack -max]] ps"
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    puts "eco: $corner after setup repair, setup [format %.1f [sta::worst_slack -max]] ps"
  }
  if {"sizing" in $repairs} {
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -sequence sizeup,swap,vt_swap \
      -skip_buffer_removal -verbose
    puts "eco: $corner after setup repair by sizing, setup [format %.1f [sta::worst_slack -max]] ps"
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
  }

  # New and resized cells are placed; every other cell stays locked.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] \
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # A long-wire buffer can land over the middle of a tile, up to 72 um
  # from the nearest free row, beyond the legalizer's default reach.
  detailed_placement -max_displacement {100 100}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "eco.tcl: check_placement found $violations violations"
  }
  global_connect

  # Nets on the pins of every cell that was added, resized or moved
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set file [open $::env(TOP_ECO_NETS) a]
  foreach name [dict keys $nets] {
    puts $file $name
  }
  close $file

  puts "eco: $corner after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps,\
    [llength $changed] cells added or resized, [dict size $nets] nets to route again"
  write_db $::env(TOP_ECO_OUT)
}

# ===========================================================================
# Routing session
# ===========================================================================

# The grid's V6 arrays from the cell rails to the M7 straps stand 66 nm
# apart, closer than the deck allows (23,398 V6.S.1-2-3 markers in
# top-signoff-2). Giving that connection a cut pitch in flow/top/pdn.tcl
# changed the placement, whose timing came out 158 ps worse (top-place-21),
# so the arrays are respaced here instead, while the signal wires are off:
# each array keeps its rows and centre, and its cuts stand 340 nm apart, as
# in the tiles' and banks' grids.
proc space_grid_cuts {block} {
  set pitch 340
  set spaced [dict create]
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6" || ![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        set columns [$params getNumCutCols]
        set step [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        if {$columns < 2 || $step >= $pitch} {
          continue
        }
        if {![dict exists $spaced [$via getName]]} {
          set new_columns [expr {($columns - 1) * $step / $pitch + 1}]
          $params setNumCutCols $new_columns
          $params setXCutSpacing [expr {$pitch - [$params getXCutSize]}]
          set copy [odb::dbVia_create $block "[$via getName]_spaced"]
          $copy setViaGenerateRule [$via getViaGenerateRule]
          $copy setViaParams $params
          dict set spaced [$via getName] $copy
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire [dict get $spaced [$via getName]] $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr count
      }
    }
  }
  puts "eco: $count grid V6 arrays respaced to a $pitch nm cut pitch"
}

proc eco_route_session {} {
  global here
  foreach name {TOP_ECO_GRT_ITERATIONS TOP_ECO_ROUTE_ITERATIONS} {
    if {![info exists ::env($name)] || ![string is integer -strict $::env($name)]} {
      error "eco.tcl: $name is not set or not a number"
    }
  }
  # The slow corner's timing, for the layer assignment by resistance and for
  # the reading after the route
  eco_read_corner SS
  read_db $::env(TOP_ECO_IN)
  set block [ord::get_db_block]
  source [file join $here .. tile wire_rc.tcl]
  source [file join $here tile_keepout.tcl]
  check_tile_keepout

  set file [open $::env(TOP_ECO_NETS)]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  foreach name $names {
    if {$name ne "" && [$block findNet $name] eq "NULL"} {
      error "eco.tcl: no net $name"
    }
  }

  # The detailed router did not route the touched nets alone on this
  # database: its first iteration counted 440,736 violations at 30% with
  # the other nets' wires and guides kept, and 254,467 at 20% with their
  # wires kept and their guides cleared. On the seventh pass, with only the
  # touched nets' wires removed and every other net's guides kept, it
  # counted 251,618 at 20% (top-eco-route-1). The timing sessions' extraction
  # rewrites every wire that it reads, and the sessions write the rewritten
  # wires, which the router's checker finds full of shorts and spacing
  # errors (top-eco-route-3). Every signal net's wires are therefore
  # removed, and the top is routed again from a new global route. A route
  # of the touched nets alone, with the other nets' wires taken from the
  # detailed route's database, was not finished (top-eco-route-5).
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
    $net clearGuides
  }
  puts "eco: [llength $names] nets touched by the repair, $removed wires removed"

  space_grid_cuts $block

  # The route stage's layers, capacity and tracks (global_route_prepare.tcl;
  # the tile pin tracks are in the database)
  source [file join $here tile_cover.tcl]
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.0
  # Without -allow_congestion the router stops the session on any overflow
  # that its rounds leave, so detailed routing starts only from a route
  # without overflow, as after the route stage's gate.
  #
  # The layers are assigned by resistance, as in the route stage
  # (ENABLE_RESISTANCE_AWARE in flow/top/config.mk) and its repair sessions,
  # with the slow corner's timing on the placement's estimate. Without it,
  # the ninth pass's rounds read setup at SS about 100 ps worse after their
  # route than their sessions had left it (0.0 to -98.9 ps, -3.4 to
  # -113.5 ps), the window reader's gate enable worst.
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  estimate_parasitics -placement
  global_route -congestion_iterations $::env(TOP_ECO_GRT_ITERATIONS) -resistance_aware -verbose
  detailed_route -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) -output_drc $::env(TOP_ECO_DRC) -verbose 1
  write_db $::env(TOP_ECO_OUT)

  # Setup at SS on the new wires, against the sessions' last reading
  eco_extract
  puts "eco: SS after the route, setup [format %.1f [sta::worst_slack -max]] ps"
  report_tns -digits 1
}

switch -- $step {
  SS1     {eco_timing_session SS {design setup hold}}
  FF1     {eco_timing_session FF {hold}}
  SS2     {eco_timing_session SS {design sizing}}
  FF2     {eco_timing_session FF {hold}}
  ROUTE   {eco_route_session}
  default {error "eco.tcl: step $step is none of SS1, FF1, SS2, FF2, ROUTE"}
}
