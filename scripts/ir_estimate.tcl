# ===========================================================================
# ir_estimate.tcl : estimated top drop of a supply grid
# ===========================================================================

# Static drop of VDD and VSS on a placed or final top (EST_ODB), with the
# cells' power of a sign-off run (EST_POWER, its power/instances.tsv), a
# set power for each tile (EST_TILE_MW) and the bumps of the sign-off
# configuration (EST_TOML) as sources. EST_PDN names a grid script that
# replaces the database's grid, and EST_SAVE a database to write with it.
# Reports go to EST_OUT. The figures are an estimate for comparing
# grids, calibrated once against a sign-off run (runs/top/ir.rst), and are
# never a sign-off figure.

foreach name {EST_ODB EST_POWER EST_TOML EST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_estimate: $name is not set"
  }
}
foreach name {EST_ODB EST_POWER EST_TOML} {
  if {![file exists $::env($name)]} {
    error "ir_estimate: $::env($name) does not exist"
  }
}
file mkdir $::env(EST_OUT)

set supply_volts 0.7

# The top's sign-off run analyses its drop at 182.0 mW, 28.5 mW of them in
# the top's own cells and banks (top-signoff-8), which leaves 19.2 mW for
# each tile, against 17.7 mW in the tile's own run.
set tile_watts   [expr {([info exists ::env(EST_TILE_MW)] ? $::env(EST_TILE_MW) : 19.2) / 1000.0}]
set source_size  1.6

# No Liberty is read, so the timer adds no power of its own to the
# instances' given power: with one Liberty file read, the drop analysis
# drew that file's default-activity power on its buffers as well.
set_cmd_units -time ns -capacitance fF -current mA -voltage V -resistance kOhm -distance um -power W
read_db $::env(EST_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Grid
# ===========================================================================

if {[info exists ::env(EST_PDN)] && $::env(EST_PDN) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  # EST_ROW_CUT (um): a database placed before flow/top/tapcell.tcl cut the
  # spine's rows back this far from the tiles' west edges and removed the
  # rows at the notches' feet gets those cuts here. Its cells there move
  # onto the nearest row that stays (west, or two rows into the cavity),
  # and the overlaps are of no concern to the drop analysis.
  if {[info exists ::env(EST_ROW_CUT)] && $::env(EST_ROW_CUT) > 0} {
    source [file join [file dirname [info script]] .. flow top tile_shape.tcl]
    set clear [expr {round($::env(EST_ROW_CUT) * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set spine_low 0
    set spine_high [[$block getDieArea] yMax]
    set cuts {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "acq_tile"} {
        continue
      }
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
      } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
      }
      foreach part [tile_l_boxes $inst] {
        lassign $part x1 y1 x2 y2
        lappend cuts [list $x1 $y2 $x2 [expr {$y2 + 100}] 0 [expr {2 * $row_height}]]
        lappend cuts [list $x1 [expr {$y1 - 100}] $x2 $y1 0 [expr {-2 * $row_height}]]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "acq_tile" && [$inst getOrient] eq "R0"} {
        set west [[$inst getBBox] xMin]
        lappend cuts [list [expr {$west - $clear}] $spine_low $west $spine_high -1 0]
      }
    }
    set east [[$block getDieArea] xMax]
    lappend cuts [list [expr {$east - $clear}] $spine_low $east $spine_high -1 0]

    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2 dx dy
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          lassign [$inst getLocation] x y
          if {$dx < 0} {
            set x [expr {$x1 - [$box getDX]}]
          }
          $inst setLocation $x [expr {$y + $dy}]
          incr moved
          break
        }
      }
    }
    set trimmed 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set spans [list [list [$box xMin] [$box xMax]]]
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} {
          continue
        }
        set kept {}
        foreach span $spans {
          lassign $span low high
          if {$x2 <= $low || $x1 >= $high} {
            lappend kept $span
            continue
          }
          if {$x1 > $low} {
            lappend kept [list $low $x1]
          }
          if {$x2 < $high} {
            lappend kept [list $x2 $high]
          }
        }
        set spans $kept
      }
      if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
        continue
      }
      set site [$row getSite]
      set step [$site getWidth]
      set name [$row getName]
      set orient [$row getOrient]
      lassign [$row getOrigin] start y
      odb::dbRow_destroy $row
      incr trimmed
      set part 0
      foreach span $spans {
        lassign $span low high
        set first [expr {$start + $step * int(ceil(($low - $start) / double($step)))}]
        set count [expr {($high - $first) / $step}]
        if {$count > 0} {
          odb::dbRow_create $block ${name}_cut$part $site $first $y $orient HORIZONTAL $count $step
          incr part
        }
      }
    }
    puts "ir_estimate: rows cut as in the flow, $trimmed rows trimmed, $moved cells moved"
  }

  source $::env(EST_PDN)
  pdngen

  # The top's ECO respaces the V6 arrays under the M7 straps to a 340 nm
  # cut pitch before sign-off (flow/top/eco.tcl), and so does the estimate.
  set respaced [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] eq "NULL" || [[$via getBottomLayer] getName] ne "M6"
            || ![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        set columns [$params getNumCutCols]
        set step [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        if {$columns < 2 || $step >= 340} {
          continue
        }
        if {![dict exists $respaced [$via getName]]} {
          $params setNumCutCols [expr {($columns - 1) * $step / 340 + 1}]
          $params setXCutSpacing [expr {340 - [$params getXCutSize]}]
          set copy_name "[$via getName]_spaced"
          while {[$block findVia $copy_name] ne "NULL"} {
            append copy_name _1
          }
          set copy [odb::dbVia_create $block $copy_name]
          $copy setViaGenerateRule [$via getViaGenerateRule]
          $copy setViaParams $params
          dict set respaced [$via getName] $copy
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire [dict get $respaced [$via getName]] $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
      }
    }
  }
}

if {[info exists ::env(EST_SAVE)] && $::env(EST_SAVE) ne ""} {
  write_db $::env(EST_SAVE)
}

# M8 and M9 have no resistance in the platform: the values of
# scripts/check_grid.tcl (kilohm per micrometre of minimum width), per square.
set tech [ord::get_db_tech]
foreach layer {M8 M9} per_um {8.4e-3 8.9e-3} {
  set shape [$tech findLayer $layer]
  $shape setResistance [expr {1000.0 * $per_um * [$shape getWidth] / $dbu}]
}

# ===========================================================================
# Loads
# ===========================================================================

# Cells take the sign-off run's power by name, tiles their own run's total.
set file [open $::env(EST_POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "ir_estimate: $::env(EST_POWER) is not a per-instance power table"
}
set power [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $file

set placed 0
set missing 0
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] eq "acq_tile"} {
    set watts $tile_watts
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } elseif {[dict exists $power [string map {\\ {}} $name]]} {
    set watts [dict get $power [string map {\\ {}} $name]]
  } else {
    if {![regexp {FILL|TAP|DECAP} [$master getName]]} {
      incr missing
    }
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr placed
}
puts "ir_estimate: [format %.2f [expr {1000 * $total}]] mW on $placed instances, $missing cells without power"

# ===========================================================================
# Bumps
# ===========================================================================

# The feed points of [power.sources], one square each on the top layer
set file [open $::env(EST_TOML)]
set lines [split [read $file] \n]
close $file
foreach name {VDD VSS} {
  set first [lsearch -exact $lines "$name = \["]
  set last  [lsearch -start $first -exact $lines "\]"]
  if {$first < 0 || $last < 0} {
    error "ir_estimate: no $name list in $::env(EST_TOML)"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [join [lrange $lines $first $last] \n]]
  if {[llength $points] == 0} {
    error "ir_estimate: no M9 feed point for $name"
  }
  set file [open $::env(EST_OUT)/$name.vsrc w]
  foreach {all x y} $points {
    puts $file "$x,$y,$source_size,[expr {$name eq "VDD" ? $supply_volts : 0.0}]"
  }
  close $file
  puts "ir_estimate: $name [expr {[llength $points] / 3}] feed points"
}

# ===========================================================================
# Regions
# ===========================================================================

# Spine: between the rows of tiles. Cavity: a notch's height, from a tile's
# arm end to the next tile. Channel: the rest outside the tiles.
source [file join [file dirname [info script]] .. flow top tile_shape.tcl]
set tiles {}
set arms {}
set spine_low  0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_tile"} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  foreach part [tile_l_boxes $inst] {
    lassign $part x1 y1 x2 y2
    if {$x2 < [$box xMax]} {
      lappend arms [list $x2 [expr {[$inst getOrient] eq "R0" ? $y1 : $y2}] [$box xMax]]
    }
  }
}
set notch_low  $spine_low
set notch_high $spine_high
foreach arm $arms {
  lassign $arm x y
  if {$y < $spine_low} {
    set notch_low [expr {min($notch_low, $y)}]
  } else {
    set notch_high [expr {max($notch_high, $y)}]
  }
}
set arm_ends [lsort -integer -unique [lmap arm $arms {lindex $arm 0}]]
set tile_wests [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]

proc region {x y} {
  global spine_low spine_high notch_low notch_high arm_ends tile_wests block
  if {$y >= $spine_low && $y <= $spine_high} {
    return spine
  }
  if {$y >= $notch_low && $y <= $notch_high} {
    set edge [expr {abs($y - $notch_low) < 300 || abs($y - $notch_high) < 300}]
    foreach end $arm_ends {
      set next [[$block getDieArea] xMax]
      foreach west $tile_wests {
        if {$west > $end && $west < $next} {
          set next $west
        }
      }
      if {$x >= $end && $x <= $next} {
        return [expr {$edge ? "notch_edge" : "cavity"}]
      }
    }
  }
  return channel
}

# ===========================================================================
# Analysis
# ===========================================================================

set tile_names [lmap inst $tiles {$inst getName}]
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -vsrc $::env(EST_OUT)/$name.vsrc \
    -voltage_file $::env(EST_OUT)/$name.voltage.csv
  set worst [dict create]
  set file [open $::env(EST_OUT)/$name.voltage.csv]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir_estimate: cannot read \"$line\" in $name.voltage.csv"
    }
    lassign $fields instance terminal layer x y volts
    set drop [expr {$name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {[lsearch -exact $tile_names [string map {\\ {}} $instance]] >= 0 || [lsearch -exact $tile_names $instance] >= 0} {
      set where tile_pins
    } else {
      set where [region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    if {![dict exists $worst $where] || $drop > [lindex [dict get $worst $where] 0]} {
      dict set worst $where [list $drop $x $y $instance]
    }
  }
  close $file
  foreach where {channel cavity notch_edge spine tile_pins} {
    if {![dict exists $worst $where]} {
      puts [format "ESTIMATE %s %-10s no pin" $name $where]
      continue
    }
    lassign [dict get $worst $where] drop x y instance
    puts [format "ESTIMATE %s %-10s %6.2f mV %6.3f%%  at (%.1f, %.1f)  %s" $name $where \
      [expr {1000 * $drop}] [expr {100 * $drop / $supply_volts}] $x $y $instance]
  }
}
