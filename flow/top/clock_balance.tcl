# ===========================================================================
# clock_balance.tcl : clock trees' last mile and balance, slow corner
# ===========================================================================

# The tree builder reaches every tap of its H-tree within 10 ps, but the
# branches from those taps to the result queue, the detector and some tiles
# run 100 to 240 um through wire buffers into overloaded leaf buffers, and
# come up to 300 ps after the rest (runs/top/route.rst, section 17). Those
# leaves and every tile clock pin are fed here from the tree's first level
# through a chain of strong buffers. Then every group that still comes
# early gets a chain of small buffers, so that free registers, gated
# registers, tiles and banks meet the latest clock gate's registers, and
# the AXI domain meets them too.
#
# Environment: TOP_TILE_VIEWS, TOP_SDC, TOP_DONT_USE, TOP_ODB_IN,
# TOP_ODB_OUT, PLATFORM_DIR, TOP_LAST_MILE_LATE (ps),
# TOP_SETUP_MARGIN (ps), TOP_GATE_SUBTREE_MAX (ps).

foreach name {TOP_TILE_VIEWS TOP_SDC TOP_DONT_USE TOP_ODB_IN TOP_ODB_OUT PLATFORM_DIR
              TOP_LAST_MILE_LATE TOP_SETUP_MARGIN TOP_GATE_SUBTREE_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_balance.tcl: $name is not set"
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
      error "clock_balance.tcl: no $file"
    }
    read_liberty $file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_VIEWS)/acq_tile_slow.lib

# A tile's registers come its view's latest clock tree path after its pin,
# with the late derate of the constraints.
set handle [open $::env(TOP_TILE_VIEWS)/acq_tile_slow.lib]
set view [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> latest]} {
  error "clock_balance.tcl: no max_clock_tree_path in the tile's slow view"
}
set ::tile_latency [expr {1.05 * $latest}]

read_db $::env(TOP_ODB_IN)
source [file join [file dirname [info script]] .. tile wire_rc.tcl]
source [file join [file dirname [info script]] tile_cover.tcl]

set_dont_use $::env(TOP_DONT_USE)

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

puts "clock_balance: before, setup [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps"

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    # An edit since the last timing update leaves no arrival until a
    # slack query brings the timer up to date.
    sta::worst_slack -max
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL" || $path eq ""} {
    error "clock_balance.tcl: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

# A chain of cells from a net to a pin, its cells spread along an L from
# the start point to the pin. At a tile the last cell stands at the pin, so
# that the pin sees a sharp edge: a tile's clock pin 70 um from its chain's
# last cell read 109 ps of slew at SS (top-final-8).
proc chain {name master net start iterm stages {last ""}} {
  lassign $start sx sy
  lassign [location $iterm] px py
  set length [expr {abs($px - $sx) + abs($py - $sy)}]
  set previous $net
  set block_pin [[[$iterm getInst] getMaster] isBlock]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($block_pin ? $stages : $stages + 1)}]
    if {$along <= abs($px - $sx)} {
      set x [expr {int($sx + ($px >= $sx ? $along : -$along))}]
      set y $sy
    } else {
      set rest [expr {$along - abs($px - $sx)}]
      set x $px
      set y [expr {int($sy + ($py >= $sy ? $rest : -$rest))}]
    }
    set cell [odb::dbInst_create [ord::get_db_block] \
      [expr {$stage == $stages && $last ne "" ? $last : $master}] "${name}_$stage"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setSourceType TIMING
    [$cell findITerm A] connect $previous
    set output [odb::dbNet_create [ord::get_db_block] "${name}_${stage}_net"]
    $output setSigType CLOCK
    [$cell findITerm Y] connect $output
    set previous $output
  }
  $iterm disconnect
  $iterm connect $previous
}

# ===========================================================================
# Divider
# ===========================================================================

# The tree builder hung the AXI divider on a leaf of the core tree, 484 ps
# after the root at SS, so the whole AXI domain came 150 to 300 ps after the
# core registers, and its port registers spread 119 ps about their mean
# against the port skew limit of 88.9 ps (top-signoff-8). The divider takes
# its clock at the root instead; the balance below then delays the AXI
# domain onto the core's target.
set divider {}
foreach inst [$block getInsts] {
  if {[string match *u_axi_divider/divide_q* [$inst getName]]} {
    lappend divider $inst
  }
}
if {[llength $divider] != 1} {
  error "clock_balance.tcl: found [llength $divider] AXI divider registers, not one"
}
#
# On the port net itself, 150 um from the port, the divider's clock pin read
# 125.7 ps of slew at TT against the limit of 60 ps (top-signoff-14). It is
# therefore fed from the port through a chain of BUFx16f cells, one about
# every 50 um along its L, which the balance below takes into account like
# any other delay at the AXI root.
set divider_clock [[lindex $divider 0] findITerm CLK]
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
  error "clock_balance.tcl: no port core_clk"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
                     [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
lassign [[lindex $divider 0] getLocation] divider_x divider_y
set divider_length [expr {(abs($divider_x - [lindex $port_place 0]) + abs($divider_y - [lindex $port_place 1])) \
                          / double($units)}]
set divider_stages [expr {max(1, int(round($divider_length / 50.0)))}]
chain divider_root [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] [$block findNet core_clk] $port_place \
  $divider_clock $divider_stages

# The divider's output also drives the scan input of the next flop of its
# chain, far away. The hold repair after the balance buffered that wire and
# so moved the whole AXI domain 62 ps earlier at SS, after the balance had
# set it. The scan load is therefore split off behind a buffer of its own,
# and the divider's cells and output net are kept from later repair.
set divider_out [[[lindex $divider 0] findITerm QN] getNet]
set scan_loads {}
foreach iterm [$divider_out getITerms] {
  if {[$iterm isInputSignal] && ![string match *u_axi_divider/* [[$iterm getInst] getName]]} {
    lappend scan_loads $iterm
  }
}
if {[llength $scan_loads] > 0} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] divider_scan_out]
  $cell setLocation $divider_x $divider_y
  $cell setPlacementStatus PLACED
  $cell setSourceType TIMING
  [$cell findITerm A] connect $divider_out
  set scan_net [odb::dbNet_create $block divider_scan_out_net]
  [$cell findITerm Y] connect $scan_net
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
$divider_out setDoNotTouch 1
foreach iterm [$divider_out getITerms] {
  [$iterm getInst] setDoNotTouch 1
}

estimate_parasitics -placement
puts "clock_balance: AXI divider clocked from the root through $divider_stages stages over\
  [format %.1f $divider_length] um, at [format %.1f [arrival $divider_clock]] ps,\
  [llength $scan_loads] scan loads split off"

# ===========================================================================
# Crossings over the tiles
# ===========================================================================

# The top has no horizontal layer over a tile, so a tree net whose driver
# and load stand in different channels of one tile row has no route but
# the spine. The tree builder does not know this, and the global router
# left 152 overflow units on such a net, straight across column 1's north
# tile (top-grt-20). Each such load is fed from a buffer in the spine, so
# that both pieces have a legal L.
source [file join [file dirname [info script]] tile_shape.tcl]
set group_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tile_boxes {}
set spine_low  ""
set spine_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_tile"} {
    continue
  }
  lappend tile_boxes {*}[tile_l_boxes $inst]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {$spine_low eq "" ? [$box yMax] : max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {$spine_high eq "" ? [$box yMin] : min($spine_high, [$box yMin])}]
  }
}
if {$spine_low eq "" || $spine_high eq "" || $spine_high <= $spine_low} {
  error "clock_balance.tcl: no spine found between the tile rows"
}

# A horizontal segment at height y from x1 to x2 that passes over a tile
proc over_tile {x1 x2 y} {
  upvar #0 tile_boxes tile_boxes
  set low  [expr {min($x1, $x2)}]
  set high [expr {max($x1, $x2)}]
  foreach box $tile_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$y > $by1 && $y < $by2 && $high > $bx1 && $low < $bx2} {
      return 1
    }
  }
  return 0
}

# A load is moved to the tree net of its own channel or the spine whose
# driver reaches it without a crossing and comes no later than its own
# driver; the balance below then evens out the arrivals. Only where no such
# net exists is the load fed from a buffer in the spine.
proc reachable {dx dy lx ly} {
  return [expr {![over_tile $dx $lx $dy] || ![over_tile $dx $lx $ly]}]
}

# The net at the head of a chain of buffers and inverters: the clock's root
proc tree_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock_balance.tcl: no root above [$net getName]"
}

# The tree's first three levels are its trunk and take no more loads, and
# no net takes more than eight moved loads, so that no branch slows down.
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]
      || [regexp {^clknet_[0-2]_} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend taps [list $net $iterm [tree_root $net]]
      }
    }
  }
}

set moved      0
set crossings  0
set taken      [dict create]
set spine_y [expr {($spine_low + $spine_high) / 2}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [location $driver] dx dy
  set blocked {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [location $iterm] lx ly
    if {![reachable $dx $dy $lx $ly]} {
      lappend blocked $iterm
    }
  }
  if {![llength $blocked]} {
    continue
  }
  set limit [arrival $driver]
  set root  [tree_root $net]
  set feed {}
  foreach iterm $blocked {
    lassign [location $iterm] lx ly
    set best ""
    set best_distance 0
    foreach tap $taps {
      lassign $tap tap_net tap_driver tap_root
      if {$tap_root ne $root || $tap_net eq $net || [$iterm getInst] eq [$tap_driver getInst]
          || ([dict exists $taken [$tap_net getName]] && [dict get $taken [$tap_net getName]] >= 8)} {
        continue
      }
      lassign [location $tap_driver] tx ty
      if {![reachable $tx $ty $lx $ly] || [arrival $tap_driver] > $limit} {
        continue
      }
      set distance [expr {abs($tx - $lx) + abs($ty - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap_net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance < 150 * $units} {
      dict incr taken [$best getName]
      $iterm disconnect
      $iterm connect $best
      puts "clock_balance: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
      incr moved
    } else {
      lappend feed $iterm
    }
  }
  set blocked $feed

  # Loads within 30 um of each other share one spine buffer.
  set clusters {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $blocked] {
    lassign [location $iterm] lx ly
    if {[llength $clusters] && $lx - [lindex $clusters end 0] < 30 * $units} {
      lset clusters end 1 [concat [lindex $clusters end 1] [list $iterm]]
    } else {
      lappend clusters [list $lx [list $iterm]]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x loads
    set sum 0
    foreach iterm $loads {
      incr sum [lindex [location $iterm] 0]
    }
    set cell [odb::dbInst_create $block $group_driver "spine_feed_$crossings"]
    $cell setLocation [expr {$sum / [llength $loads]}] $spine_y
    $cell setPlacementStatus PLACED
    $cell setSourceType TIMING
    [$cell findITerm A] connect $net
    set output [odb::dbNet_create $block "spine_feed_${crossings}_net"]
    $output setSigType CLOCK
    [$cell findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    puts "clock_balance: [llength $loads] loads of [$net getName] fed through the spine"
    incr crossings
  }
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
puts "clock_balance: $moved loads moved to a reachable tree net, $crossings spine buffers for the rest"

# ===========================================================================
# Last mile
# ===========================================================================

# A BUFx16f every 35 um adds about 24 ps a stage at SS.
set strong     [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set spacing    35.0
set stage_time 24.0

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_[0-9]+_[0-9_]+_core_clk$} [$inst getName]]} {
    set output [$inst findITerm Y]
    lappend taps [list [$output getNet] [arrival $output] [$inst getLocation] [$inst getName]]
  }
}
if {![llength $taps]} {
  error "clock_balance.tcl: no H-tree buffer of core_clk found"
}

proc nearest_tap {iterm} {
  upvar #0 taps taps units units spacing spacing stage_time stage_time
  lassign [location $iterm] x y
  set best {}
  foreach tap $taps {
    lassign $tap net time place name
    lassign $place tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($units)}]
    set stages   [expr {max(1, int(ceil($distance / $spacing)))}]
    set estimate [expr {$time + $stages * $stage_time + 0.15 * $distance}]
    if {![llength $best] || $estimate < [lindex $best 0]} {
      set best [list $estimate $net $place $stages $name]
    }
  }
  return $best
}

# Late leaf buffers, which then drive their loads as BUFx16f
set late  $::env(TOP_LAST_MILE_LATE)
set fed   0
set sinks {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk [$inst getName]]} {
    set input [$inst findITerm A]
    if {[arrival $input] > $late} {
      lappend sinks $input
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    lappend sinks [$inst findITerm core_clk]
  }
}
foreach iterm $sinks {
  set now [arrival $iterm]
  lassign [nearest_tap $iterm] estimate net place stages name
  if {$estimate > $now - 40.0} {
    continue
  }
  chain last_mile_$fed $strong $net $place $iterm $stages
  if {![[[$iterm getInst] getMaster] isBlock]} {
    [$iterm getInst] swapMaster $strong
  }
  puts "clock_balance: [[$iterm getInst] getName] fed from $name through $stages stages,\
    [format %.1f $now] ps before"
  incr fed
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
puts "clock_balance: $fed sinks fed from the first level"

# ===========================================================================
# Clock gates to their leaves
# ===========================================================================

# A gate with a deep subtree is moved down to its leaf nets
# (flow/top/gate_push.tcl), so that the balance below clocks each copy
# close to its registers and to the registers that feed its enable.
source [file join [file dirname [info script]] gate_push.tcl]
lassign [push_gates $::env(TOP_GATE_SUBTREE_MAX)] pushed copies
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
puts "clock_balance: $pushed clock gates with subtrees over $::env(TOP_GATE_SUBTREE_MAX) ps moved to\
  $copies leaf nets"

# ===========================================================================
# Groups
# ===========================================================================

# A group is the free registers of one leaf net, the registers behind one
# clock gate, one tile (its pin plus the latency of its own tree) or one
# bank. The clock divider's registers make s_axi_aclk and stay as built.
proc is_register {master} {
  foreach pattern {DFF* SDF* DLL* DHL*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc groups {root} {
  set block [ord::get_db_block]
  set found {}
  set gated [dict create]
  set queue [list [list $root {}]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $gate]
        }
      } elseif {[string match ICG* $master]} {
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [$inst getName]]
        }
        if {$gate eq ""} {
          lappend found [list gate $net [list $iterm] [$inst getName]]
        }
      } elseif {$master eq "acq_tile" && $gate eq ""} {
        lappend found [list tile $net [list $iterm] [$inst getName]]
      } elseif {[string match fakeram* $master] && $gate eq ""} {
        lappend found [list bank $net [list $iterm] [$inst getName]]
      } elseif {[is_register $master] && ![string match *u_axi_divider* [$inst getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      if {$gate eq ""} {
        lappend found [list free $net $registers [$net getName]]
      } else {
        dict lappend gated $gate {*}$registers
      }
    }
  }

  # Each group's arrival: a gate's is its registers' mean
  set result {}
  foreach group $found {
    lassign $group kind net pins key
    switch -- $kind {
      gate    {
        if {![dict exists $gated $key]} {
          set loads {}
          set gate_inst [[ord::get_db_block] findInst $key]
          set gate_net  [[$gate_inst findITerm GCLK] getNet]
          foreach iterm [$gate_net getITerms] {
            lappend loads "[[[$iterm getInst] getMaster] getName]:[[$iterm getInst] getName]"
          }
          error "clock_balance.tcl: no register behind the gate $key: $loads"
        }
        set time [mean_arrival [dict get $gated $key]]
      }
      tile    {set time [expr {[arrival [lindex $pins 0]] + $::tile_latency}]}
      default {set time [mean_arrival $pins]}
    }
    lappend result [list $kind $net $pins $key $time]
  }
  return $result
}

# ===========================================================================
# Balance
# ===========================================================================

# Every group meets the latest gate's registers. A bank comes 60 ps ahead
# of its target, so that the registers that write it hold their data past
# its edge. The last cell of a group's chain drives all its registers as a
# leaf buffer of the tree does; a BUFx2 there left 531 register clock pins
# over the 60 ps clock slew limit at TT (top-final-8).
set small        [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set group_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pin_driver   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# A tile's clock pin lies on the tile's edge, and the chain's last cell
# finds a site only in the cavity 20 um away. A BUFx4 there gave the tiles
# of columns 1 and 2 57.7 to 70.6 ps of slew at their pins against the view's
# 40 ps (top-signoff-14), where the BUFx16f of a last mile gave columns 0
# and 3 less; the last cell at a tile is therefore a BUFx16f.
set tile_driver  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tolerance  12.0
set bank_lead  60.0
set stage_time 22.0
set chains     0

# The AXI registers form a domain of their own behind the divider and the
# test clock mux. Left unbalanced, the AXI port registers of the seventh
# pass spread 119 ps about their mean at SS against the port skew limit of
# 88.9 ps (top-signoff-8).
set axi_mux [$block findInst u_clocks/u_axi_clock_mux/u_mux]
if {$axi_mux eq "NULL"} {
  error "clock_balance.tcl: no AXI clock mux"
}
set domains [list core [$block findNet core_clk] axi [[$axi_mux findITerm Y] getNet]]

foreach {domain root} $domains {
  # The core's groups meet its latest gate's registers. The AXI domain's
  # early groups come up to its registers' mean: its staging gate's
  # registers come 100 ps after the rest, and a target there would delay
  # every AXI register against the core.
  # The core's groups meet its latest gate's registers. The AXI domain
  # first gets a chain that brings its latest group onto that target, and
  # then the same balance. The chain stands ahead of the divider's clock
  # pin, not at the AXI root: every AXI register, the forwarded clock and
  # the test clock mux come as late either way, and the divider flop itself
  # comes that much closer to the core registers. At the root it stood
  # about 730 ps before the core register that feeds its scan input, which
  # left that input too little of the cycle in mode func (top-eco-29).
  if {$domain eq "core"} {
    set target 0.0
    foreach group [groups $root] {
      lassign $group kind net pins key time
      if {$kind eq "gate" && $time > $target} {
        set target $time
        set target_key "the registers behind $key"
      }
    }
  } else {
    set latest 0.0
    foreach group [groups $root] {
      set latest [expr {max($latest, [lindex $group 4])}]
    }
    set stages [expr {int(floor(($target - $latest) / $stage_time))}]
    if {$stages > 0} {
      set previous [$divider_clock getNet]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set cell [odb::dbInst_create $block $pin_driver "balance_divider_$stage"]
        $cell setLocation $divider_x $divider_y
        $cell setPlacementStatus PLACED
        $cell setSourceType TIMING
        [$cell findITerm A] connect $previous
        set previous [odb::dbNet_create $block "balance_divider_${stage}_net"]
        $previous setSigType CLOCK
        [$cell findITerm Y] connect $previous
      }
      [lindex $divider 0] setDoNotTouch 0
      $divider_clock disconnect
      $divider_clock connect $previous
      [lindex $divider 0] setDoNotTouch 1
      detailed_placement
      estimate_parasitics -placement
      report_worst_slack -max
    }
    puts "clock_balance: AXI divider now clocked at [format %.1f [arrival $divider_clock]] ps"
    set target_key "the core's target, after $stages stages ahead of the divider (latest group [format %.1f $latest] ps)"
  }
  puts "clock_balance: $domain target [format %.1f $target] ps, $target_key"

  # The first pass sizes the chains from an assumed stage delay, the second
  # from the delay that the first measured.
  foreach pass {1 2} {
    set added  [dict create]
    set before [dict create]
    foreach group [groups $root] {
      lassign $group kind net pins key time
      dict set before $key $time
      set missing [expr {$target - $time - ($kind eq "bank" ? $bank_lead : 0.0)}]
      if {$missing < $tolerance} {
        continue
      }
      set stages [expr {int(floor($missing / $stage_time))}]
      if {$stages < 1} {
        continue
      }
      set first [lindex $pins 0]
      set start [location $first]
      if {[llength $pins] > 1} {
        # The chain stands at the registers' centre, and its last cell drives them all
        set output [odb::dbNet_create $block "balance_${chains}_pins_net"]
        $output setSigType CLOCK
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $output
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
          lassign [location $iterm] x y
          incr sum_x $x
          incr sum_y $y
        }
        set start [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        set previous $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
          set master [expr {$stage == $stages ? $group_driver : $small}]
          set cell [odb::dbInst_create $block $master "balance_${chains}_$stage"]
          $cell setLocation {*}$start
          $cell setPlacementStatus PLACED
          $cell setSourceType TIMING
          [$cell findITerm A] connect $previous
          if {$stage == $stages} {
            set next $output
          } else {
            set next [odb::dbNet_create $block "balance_${chains}_${stage}_net"]
            $next setSigType CLOCK
          }
          [$cell findITerm Y] connect $next
          set previous $next
        }
      } else {
        set last [expr {[[[$first getInst] getMaster] isBlock] ? $tile_driver : $pin_driver}]
        chain balance_$chains $small $net $start $first $stages $last
      }
      dict set added $key $stages
      incr chains
    }

    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max

    set delays {}
    foreach group [groups $root] {
      lassign $group kind net pins key time
      if {[dict exists $added $key]} {
        lappend delays [expr {($time - [dict get $before $key]) / [dict get $added $key]}]
      }
    }
    if {[llength $delays]} {
      set stage_time [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }
    puts "clock_balance: $domain pass $pass, [dict size $added] chains, stage delay [format %.1f $stage_time] ps"
  }

  set times {}
  foreach group [groups $root] {
    lappend times [lindex $group 4]
  }
  set times [lsort -real $times]
  puts "clock_balance: $domain groups from [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps"
}

# ===========================================================================
# Port registers
# ===========================================================================

# Sign-off holds the registers on each interface's port paths within 5% of
# the period of the mean of their arrivals. The AXI ports reach AXI
# registers and core registers (the drop counter, the write staging), which
# the two balances leave 150 to 300 ps apart. Every port register more
# than a third of the limit before its interface's mean gets a chain of
# its own up to that mean.
proc port_registers {ports} {
  set found {}
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
                      [get_fanin -to $ports -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    # The divider makes the AXI clock and forwards it, so it stays as built.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master] \
        || [string match *u_axi_divider* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock in $found || [catch {arrival $clock}]} {
      continue
    }
    lappend found $clock
  }
  return $found
}

# Only the result link's registers are moved. The AXI ports also reach core
# registers, and chains that brought those onto the AXI registers' mean
# left setup at SS at -385 ps; the AXI interface is reported only.
set interfaces [list \
  result [get_ports {det_*}]   [expr {0.05 * [get_property [get_clocks core_clk] period]}] 1 \
  axi    [get_ports {s_axi_*}] [expr {0.05 * [get_property [get_clocks axi_clk] period]}] 0]
foreach {interface ports limit move} $interfaces {
  sta::worst_slack -max
  set clocks [port_registers $ports]
  set target [mean_arrival $clocks]
  set moved 0
  foreach iterm $clocks {
    set time [arrival $iterm]
    set missing [expr {$target - $time}]
    if {!$move || $missing < $limit / 3.0} {
      continue
    }
    set stages [expr {max(1, int(round($missing / $stage_time)))}]
    chain balance_$chains $small [$iterm getNet] [location $iterm] $iterm $stages $pin_driver
    incr chains
    incr moved
  }
  detailed_placement
  estimate_parasitics -placement
  set times {}
  foreach iterm $clocks {
    lappend times [arrival $iterm]
  }
  set times [lsort -real $times]
  puts "clock_balance: $interface port registers [llength $clocks], $moved moved, mean [format %.1f $target] ps,\
    now [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps"
}

# ===========================================================================
# Setup repair
# ===========================================================================

# The port budgets count from the tree's mean arrival, which the chains
# have moved, so the SDC is read again before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -verbose

detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "clock_balance.tcl: check_placement found $violations violations"
}
global_connect
estimate_parasitics -placement

puts "clock_balance: after, [expr {[llength [$block getInsts]] - $cells_before}] cells added,\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_tns -digits 1

write_db $::env(TOP_ODB_OUT)
