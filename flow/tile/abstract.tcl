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

# The route's M5 and M6 keep-outs over the pin strip stay in the final
# database. They hold no metal, but the bloated obstructions would reach
# the die's west edge with them and close the 1 um slot there, so they are
# removed first. The implant keep-outs of the notch stay.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {![$obstruction isSystemReserved]
      && [[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
    odb::dbObstruction_destroy $obstruction
  }
}

set lef $views/acq_tile.lef
write_abstract_lef -bloat_occupied_layers $lef
set units [[ord::get_db_tech] getDbUnitsPerMicron]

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

# ===========================================================================
# Pin strip
# ===========================================================================

# The top's router reaches the M5 pins only with M5 and M6 open above them,
# so over the arm these two layers stop 40 nm (their corner spacing) below
# the pins. Global routing of the tile blocked both layers in that strip,
# M5 only between the pins, so the tile's own metal there is its pins and
# the M5 wire that joins each pin from below. The routed database is held
# to that before the strip is opened.
set opened_layers {M5 M6}
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]

set pin_spans {}
set pin_low   {}
set pin_high  {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} continue
      lappend pin_spans [list [[$bterm getNet] getName] [$box xMin] [$box xMax]]
      lappend pin_low  [$box yMin]
      lappend pin_high [$box yMax]
    }
  }
}
if {![llength $pin_spans]} {
  utl::error FLW 975 "No M5 pin found."
}
set strip_top    [tcl::mathfunc::max {*}$pin_high]
set strip_bottom [expr {[tcl::mathfunc::min {*}$pin_low] - round(0.040 * $units)}]
if {$strip_top != round([lindex $arm 3] * $units)} {
  utl::error FLW 976 "The pins do not lie on the end of the arm."
}
set arm_open [lreplace $arm 3 3 [expr {$strip_bottom / double($units)}]]

# Metal of an opened layer in the strip, other than M5 on a pin of its net
proc strip_stray {layer net x0 y0 x1 y1} {
  global opened_layers strip_top strip_bottom pin_spans
  if {$layer ni $opened_layers || $y1 <= $strip_bottom || $y0 >= $strip_top} {
    return 0
  }
  if {$layer eq "M5"} {
    foreach span $pin_spans {
      lassign $span pin_net pin_x0 pin_x1
      if {$pin_net eq $net && $x1 > $pin_x0 && $x0 < $pin_x1} {
        return 0
      }
    }
  }
  return 1
}

set strays {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name  [$net getName]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {![$item isVia]} {
        set layer [[$item getTechLayer] getName]
        if {[strip_stray $layer $name [$item xMin] [$item yMin] [$item xMax] [$item yMax]]} {
          lappend strays "$name $layer ([expr {[$item xMin] / double($units)}], [expr {[$item yMin] / double($units)}])"
        }
        continue
      }
      set via [$item getTechVia]
      if {$via eq "NULL"} {
        set via [$item getVia]
      }
      set point [$shape cget -point]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set x0 [expr {[$point getX] + [$box xMin]}]
        set y0 [expr {[$point getY] + [$box yMin]}]
        if {[strip_stray [$layer getName] $name $x0 $y0 [expr {[$point getX] + [$box xMax]}] \
               [expr {[$point getY] + [$box yMax]}]]} {
          lappend strays "$name [$layer getName] ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}])"
        }
      }
    }
  }
}
if {[llength $strays]} {
  utl::error FLW 977 "[llength $strays] shapes of M5 or M6 in the pin strip, first\
    [join [lrange $strays 0 4] {, }]."
}
utl::info FLW 978 "Pin strip y [expr {$strip_bottom / double($units)}] to [expr {$strip_top / double($units)}] um\
  holds no M5 or M6 but the pins' own."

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
foreach line $lines {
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
    set arm_box [expr {$layer in $opened_layers ? $arm_open : $arm}]
    foreach box [list $full $arm_box] {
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
