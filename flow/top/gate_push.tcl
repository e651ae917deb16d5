# ===========================================================================
# gate_push.tcl : clock gates moved to the leaves of their own subtrees
# ===========================================================================

# The balance (clock_balance.tcl) brings every group of core registers to
# the latest clock gate's registers. A gate whose own subtree is deep then
# stands that much before the registers that feed its enable, and those
# paths lose that time: the window reader's active gate stood 433 ps
# before the core copy of ENABLE that feeds it (top-grt-38). Such a gate
# is moved down its subtree: it becomes a buffer of the tree, and the
# registers of every leaf net of the subtree move behind a copy of the
# gate (an ICGx3) at their centre, with the same enable and test enable.
# Each copy is then clocked as late as that leaf's driver, next to its
# registers, and the balance sets each copy's group like any other.

# A gate is moved when its subtree, from its clock pin to the latest
# clock pin behind it, is longer than the limit given, and the subtree
# holds buffers alone. A subtree with an inverter is left as it is, since
# a copy behind an inverter would gate the inverted clock.

# Clock arrival at a pin, at the slow corner, as clock_balance.tcl reads it
proc gate_push_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    sta::worst_slack -max
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL" || $path eq ""} {
    error "gate_push.tcl: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The driver's output pin of a net, or ""
proc gate_push_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A dummy load of the tree builder: a cell whose outputs are all open
proc gate_push_dummy {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# A gate's subtree: {buffers leaf_nets loads ok}. A leaf net is a net of
# the subtree with any load that is not one of its buffers; loads are
# those pins. The tree builder's dummy loads, cells whose outputs are all
# open, count as neither and stay where they are. ok is 0 where an
# inverter drives a net of the subtree.
proc gate_push_subtree {gate} {
  set root [[$gate findITerm GCLK] getNet]
  set buffers {}
  set leaves {}
  set loads {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[gate_push_dummy $inst]} {
        continue
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {[string match INV* $master]} {
          return [list {} {} {} 0]
        }
        lappend buffers $inst
        lappend queue $next
      } else {
        set leaf 1
        lappend loads $iterm
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [list $buffers $leaves $loads 1]
}

# Moves every gate of the core tree whose subtree is longer than limit (ps).
# Returns the number of gates moved and of copies made.
proc push_gates {limit} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set tree_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
  set copy_master [$db findMaster ICGx3_ASAP7_75t_R]
  set moved  0
  set copies 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  sta::worst_slack -max
  foreach gate $gates {
    set name [$gate getName]
    lassign [gate_push_subtree $gate] buffers leaves loads ok
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      continue
    }
    set at_gate [gate_push_arrival $clock_pin]
    set latest  $at_gate
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set latest [expr {max($latest, [gate_push_arrival $iterm])}]
    }
    set depth [expr {$latest - $at_gate}]
    if {!$ok} {
      puts "gate_push: $name subtree [format %.1f $depth] ps holds an inverter, not moved"
      continue
    }
    if {$depth <= $limit || ![llength $buffers]} {
      continue
    }

    set enable      [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set clock_net   [$clock_pin getNet]
    set gated_net   [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] gx gy

    # Each leaf net's loads other than buffers move behind a copy of the
    # gate at their centre, whose clock pin takes their place on the net.
    set index 0
    foreach leaf $leaves {
      set moving {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [gate_push_dummy $inst]} {
          continue
        }
        lappend moving $iterm
        if {[[$inst getMaster] isBlock]} {
          lassign [$iterm getAvgXY] found x y
        } else {
          lassign [$inst getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
      }
      set copy [odb::dbInst_create $block $copy_master "gate_push_${moved}_$index"]
      $copy setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
      $copy setPlacementStatus PLACED
      $copy setSourceType TIMING
      set behind [odb::dbNet_create $block "gate_push_${moved}_${index}_net"]
      $behind setSigType CLOCK
      foreach iterm $moving {
        $iterm disconnect
        $iterm connect $behind
      }
      [$copy findITerm CLK]  connect $leaf
      [$copy findITerm GCLK] connect $behind
      [$copy findITerm ENA]  connect $enable
      [$copy findITerm SE]   connect $test_enable
      incr index
    }

    # The gate itself becomes a buffer of the tree.
    foreach pin {CLK ENA SE GCLK} {
      [$gate findITerm $pin] disconnect
    }
    odb::dbInst_destroy $gate
    set buffer [odb::dbInst_create $block $tree_buffer "gate_push_${moved}_root"]
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $gated_net

    puts "gate_push: $name subtree [format %.1f $depth] ps over [llength $buffers] buffers,\
      moved to $index leaf nets (gate_push_$moved)"
    incr moved
    incr copies $index
  }
  return [list $moved $copies]
}
