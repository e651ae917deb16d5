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
#   ROUTE  the nets that the sessions changed are routed again, global and
#          detailed, and every other net keeps its wires and guides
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
# TOP_ECO_ROUTED (the routed database that the sessions started from),
# TOP_ECO_ROUTE_ITERATIONS, TOP_ECO_DRC (report), PLATFORM_DIR.

foreach name {TOP_ECO_STEP TOP_ECO_IN TOP_ECO_OUT TOP_ECO_NETS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}
set step $::env(TOP_ECO_STEP)
set here [file dirname [info script]]

# ===========================================================================
# Timing sessions
# ===========================================================================

proc eco_timing_session {corner repairs} {
  global here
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

  read_db $::env(TOP_ECO_IN)
  source [file join $here .. tile wire_rc.tcl]
  source [file join $here tile_cover.tcl]
  set_dont_use $::env(TOP_DONT_USE)

  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The timer reads the extraction only through a SPEF file.
  set spef [file rootname $::env(TOP_ECO_OUT)].spef
  write_spef $spef
  read_spef $spef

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
    repair_design -verbose
    puts "eco: $corner after slew and load repair, setup [format %.1f [sta::worst_slack -max]] ps"
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    puts "eco: $corner after setup repair, setup [format %.1f [sta::worst_slack -max]] ps"
  }
  if {"sizing" in $repairs} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,swap,vt_swap \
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

# A pin counts as reached when the net's wire has a point or a via on the
# pin's layer inside one of the pin's shapes.
proc open_pins {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points [dict create]
  set layer ""
  set point {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                       $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      dict lappend points $layer $point
    } elseif {$code == $::odb::dbWireDecoder_VIA || $code == $::odb::dbWireDecoder_TECH_VIA} {
      if {$code == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict lappend points $bottom $point
      dict lappend points $top $point
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  $decoder -delete

  set open {}
  foreach iterm [$net getITerms] {
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry tech_layer rect
      set name [$tech_layer getName]
      if {![dict exists $points $name]} {
        continue
      }
      foreach xy [dict get $points $name] {
        lassign $xy x y
        if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend open $iterm
    }
  }
  return $open
}

proc eco_route_session {} {
  global here
  if {![info exists ::env(TOP_ECO_ROUTED)] || $::env(TOP_ECO_ROUTED) eq ""} {
    error "eco.tcl: TOP_ECO_ROUTED is not set"
  }
  read_db $::env(TOP_ECO_IN)
  set block [ord::get_db_block]

  # Nets that the sessions changed
  set file [open $::env(TOP_ECO_NETS)]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  set nets [dict create]
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: no net $name"
    }
    dict set nets $name $net
  }
  set listed [dict size $nets]

  # The sessions' extraction rewrote every wire in their database, and the
  # router's checker finds those wires full of shorts and spacing errors
  # (top-eco-route-3). Every net that the sessions did not list takes its
  # wire from the detailed route's database instead.
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(TOP_ECO_ROUTED)
  set routed_block [[$routed getChip] getBlock]
  set copied 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set source [$routed_block findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net] append [$source getWire]
    incr copied
  }
  odb::dbDatabase_destroy $routed
  puts "eco: $copied wires taken from the detailed route"

  # A pin swap keeps the cell, its master and its place, so the sessions do
  # not list its nets. Every other net's wire is checked against its pins.
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] $net
        puts "eco: [$net getName] has no wire"
      }
      continue
    }
    incr checked
    set open [open_pins $net]
    if {$open ne ""} {
      dict set nets [$net getName] $net
      puts "eco: [$net getName] does not reach [lmap iterm $open {$iterm getName}]"
    }
  }
  puts "eco: $listed nets listed by the sessions, $checked other wires checked,\
    [expr {[dict size $nets] - $listed}] more nets to route again"

  space_grid_cuts $block

  # Guides of the nets that keep their wires
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      dict lappend guides [$net getName] [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # The route stage's layers, capacity and tracks (global_route_prepare.tcl;
  # the tile pin tracks are in the database)
  source [file join $here tile_cover.tcl]
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.0

  # This build's global router reroutes no net incrementally in a session
  # that has not routed first (GRT-0009, rerouting 0 nets, top-eco-route-1).
  # A plain global route takes only the nets without wires, and the kept
  # nets' guides are put back after it, so that they stay the ones their
  # wires follow.
  global_route -congestion_iterations 10 -allow_congestion -verbose
  set restored 0
  dict for {name entries} $guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $entries {
      lassign $entry layer via_layer box congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "eco: [dict size $nets] wires removed, guides of $restored kept nets restored"

  # A pin without an access point (DRT-1231) can stop the router on a net
  # that was not changed. Its wire is then removed as well and the route
  # runs again, up to three times.
  set route [list detailed_route -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) \
               -output_drc $::env(TOP_ECO_DRC) -verbose 1]
  set attempt 1
  while {[catch {tee -variable log $route} result options]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$pins eq "" || $attempt == 3} {
      return -options $options $result
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco.tcl: no net on pin $pin"
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
    }
    incr attempt
  }
  write_db $::env(TOP_ECO_OUT)

  set open 0
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL" || [open_pins $net] ne ""} {
      puts "eco: $name left open"
      incr open
    }
  }
  puts "eco: [dict size $nets] nets routed again in $attempt detailed routes, $open left open"
  if {$open > 0} {
    error "eco.tcl: $open nets left open"
  }
}

switch -- $step {
  SS1     {eco_timing_session SS {design setup hold}}
  FF1     {eco_timing_session FF {hold}}
  SS2     {eco_timing_session SS {design sizing}}
  FF2     {eco_timing_session FF {hold}}
  ROUTE   {eco_route_session}
  default {error "eco.tcl: step $step is none of SS1, FF1, SS2, FF2, ROUTE"}
}
