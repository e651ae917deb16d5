# ===========================================================================
# abstract.tcl : tile abstract and timing view of one corner
# ===========================================================================

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the top.
set corner  $::env(TILE_VIEW_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The same library releases as the platform's corner lists
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavor {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $library/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
  }
}

read_db $::env(TILE_VIEW_ODB)

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

set routed [expr {[info exists ::env(TILE_VIEW_SPEF)] && [file exists $::env(TILE_VIEW_SPEF)]}]
set ::clock_tree_built $routed

source flow/view_sdc.tcl
# The view is characterized at the slowest edges that the top may deliver,
# which its input pins then carry as their max_transition. Built with an
# ideal edge, the views read the top's boundary kinder than flat timing did
# (-151.7 ps through a tile port, top-signoff-7), where the top delivered
# up to 109 ps at a clock pin and 324 ps at a data pin.
set data_slew  150
set clock_slew 40
read_view_sdc constraints/tile.sdc $::env(TILE_VIEW_DIR)/acq_tile_view_$corner.sdc $data_slew $clock_slew

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(TILE_VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# ===========================================================================
# Views
# ===========================================================================

set views $::env(TILE_VIEW_DIR)
file mkdir $views

set liberty $views/acq_tile_[string map {SS slow FF fast TT typical} $corner].lib
write_timing_model -library_name acq_tile_$corner $liberty

# Each input pin of the view carries the edge rate it was characterized at,
# so that the top's repair and sign-off hold the top to it.
set handle [open $liberty]
set lines [split [read $handle] \n]
close $handle
set edited {}
set limits 0
set pin ""
foreach line $lines {
  lappend edited $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    set limit [expr {$pin eq "core_clk" ? $clock_slew : $data_slew}]
    lappend edited "${indent}max_transition : $limit;"
    incr limits
  }
}
if {$limits == 0} {
  utl::error FLW 973 "No input pin found in $liberty."
}
set handle [open $liberty w]
puts -nonewline $handle [join $edited \n]
close $handle
utl::info FLW 974 "$limits input pins of $liberty carry a max_transition."

# The abstract is written once, from the slow session
if {$corner ne "SS"} {
  exit 0
}

set lef $views/acq_tile.lef
write_abstract_lef -bloat_occupied_layers $lef
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ===========================================================================
# M6 landings of the pins
# ===========================================================================

# A top wire of the layer's width that ends on an M5 pin wider than itself
# forms a notched shape, which the layer's RECTONLY rule forbids, and the M6
# obstruction covers the tile's own via on the pin, so the router finds no
# access point (DRT-0073). Each pin therefore also carries the M6 bar of its
# net that the tile's router placed over it. The top lands on the bar with a
# via from M7, which it owns over the tile.
set landing_layer [[ord::get_db_tech] findLayer M6]
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set landings [dict create]

# A placed tile (as CI builds it) has no route yet, so its abstract carries
# the M5 pins alone; only the routed tile's abstract is routed to.
foreach bterm [expr {$routed ? [[ord::get_db_block] getBTerms] : {}}] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set wire [[$bterm getNet] getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 975 "Pin $name has no routed net, so it has no M6 landing."
  }

  # M6 boxes of the net within the pin's height
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set parts {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $landing_layer} {
            lappend parts [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $landing_layer} {
        lappend parts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach part $parts {
        lassign $part x0 y0 x1 y1
        if {$y0 >= [$pin_box yMin] && $y1 <= [$pin_box yMax]} {
          lappend boxes $part
        }
      }
    }
  }

  # The bar that starts over the pin, grown along its row
  set bar {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < [$pin_box xMax] && $x1 > [$pin_box xMin]} {
      set bar $box
      break
    }
  }
  if {![llength $bar]} {
    utl::error FLW 976 "Pin $name has no M6 of its net over it."
  }
  set grown 1
  while {$grown} {
    set grown 0
    lassign $bar bx0 by0 bx1 by1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $bx1 && $x1 >= $bx0 && ($x0 < $bx0 || $x1 > $bx1)} {
        if {$y0 != $by0 || $y1 != $by1} {
          utl::error FLW 977 "The M6 landing of pin $name is not one bar."
        }
        set bar [list [expr {min($x0, $bx0)}] $by0 [expr {max($x1, $bx1)}] $by1]
        set grown 1
      }
    }
  }
  dict set landings $name [lmap value $bar {expr {$value / double($units)}}]
}
utl::info FLW 978 "[dict size $landings] pins carry their M6 landing."

# ===========================================================================
# L-shaped obstructions
# ===========================================================================

# The bloated obstructions fill the bounding box, which would close the notch
# to the top's bank and cells. Each obstruction is cut to the two rectangles
# of the L: the full-width part, and the arm beside the notch.
set xs {}
set ys {}
set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend xs [expr {[$point getX] / double($units)}]
  lappend ys [expr {[$point getY] / double($units)}]
}
# A closed polygon repeats its first point at the end
if {[lindex $xs 0] == [lindex $xs end] && [lindex $ys 0] == [lindex $ys end]} {
  set xs [lrange $xs 0 end-1]
  set ys [lrange $ys 0 end-1]
}

set left   [tcl::mathfunc::min {*}$xs]
set right  [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top    [tcl::mathfunc::max {*}$ys]

set inner {}
foreach x $xs y $ys {
  if {$x != $left && $x != $right && $y != $bottom && $y != $top} {
    set inner [list $x $y]
  }
}
if {[llength $inner] != 2 || [llength $xs] != 6} {
  utl::error FLW 970 "The die is not an L: [llength $xs] corners."
}
lassign $inner notch_x notch_y

# Which bounding-box corner the notch takes
set corner_x $right
set corner_y $top
foreach x $xs y $ys {
  if {$x == $right && $y == $top} {
    set corner_x $left
    foreach x2 $xs y2 $ys {
      if {$x2 == $left && $y2 == $top} { set corner_x $right ; set corner_y $bottom }
    }
  }
}
foreach x $xs y $ys {
  if {$x == $corner_x && $y == $corner_y} {
    utl::error FLW 971 "Cannot find the notch corner of the L."
  }
}

if {$corner_y == $top} {
  set full [list $left $bottom $right $notch_y]
  set arm_y [list $notch_y $top]
} else {
  set full [list $left $notch_y $right $top]
  set arm_y [list $bottom $notch_y]
}
if {$corner_x == $right} {
  set arm [list $left [lindex $arm_y 0] $notch_x [lindex $arm_y 1]]
} else {
  set arm [list $notch_x [lindex $arm_y 0] $right [lindex $arm_y 1]]
}

proc clip_rect {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  set x0 [expr {max($x0, $bx0)}]
  set y0 [expr {max($y0, $by0)}]
  set x1 [expr {min($x1, $bx1)}]
  set y1 [expr {min($y1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle

# Only the tile's own routing layers are blocked. M7 and above belong to
# the top, whose straps cross the tile there.
set kept_layers {M1 M2 M3 M4 M5 M6}

set output {}
set in_obs 0
set kept 1
set pin ""
foreach line $lines {
  # M6 landing ahead of the port's END
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    set pin $pin_name
  } elseif {$pin ne "" && [regexp {^\s*END\s*$} $line] && [dict exists $landings $pin]} {
    lappend output "      LAYER M6 ;" "        RECT  [join [dict get $landings $pin] { }] ;"
    set pin ""
  } elseif {[regexp {^\s*END\s+\S+} $line]} {
    set pin ""
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set kept 1
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set kept [expr {$layer in $kept_layers}]
  }
  if {$in_obs && !$kept} {
    continue
  }
  if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach box [list $full $arm] {
      set piece [clip_rect [list $x0 $y0 $x1 $y1] $box]
      if {[llength $piece]} {
        lappend output "${indent}RECT [join $piece { }] ;"
      }
    }
    continue
  }
  lappend output $line
}

set handle [open $lef w]
puts -nonewline $handle [join $output "\n"]
close $handle
