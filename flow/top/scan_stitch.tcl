# ===========================================================================
# scan_stitch.tcl : top flops into the 16 chains, by location
# ===========================================================================

set block [ord::get_db_block]

# ===========================================================================
# Chain tails
# ===========================================================================

# Each chain leaves the last tile of its row in column 3 and returns to its
# scan_out port on the west edge. The RTL joins the two directly; the top's
# own flops are threaded into that return path, east to west. The tile pin
# is found from the port through any port buffer.
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch.tcl: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set tile_pin ""
  while {$tile_pin eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch.tcl: scan_out\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq "acq_tile"} {
      set tile_pin $driver
    } elseif {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$master getName]"
    }
  }
  set tile_box [[$tile_pin getInst] getBBox]
  lappend tails [list $chain $tile_pin [$tile_box yMin]]
}

# ===========================================================================
# Flops to chains
# ===========================================================================

# The flops are put in one order from east to west, and cut into 16 runs of
# equal length. In a channel the order leaves the spine downwards on the
# channel's west half and returns on its east half, then does the same
# upwards, so that it passes from channel to channel only along the spine;
# a step at any other height would cross a tile, where the top has no
# horizontal layer. Flops on the spine itself are taken in x order.
set dbu      [$block getDbUnitsPerMicron]
set spine_y  [expr {[[[ord::get_db] findMaster acq_tile] getHeight] + 6 * $dbu}]
set channels {}
set items    {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set offset [expr {fmod($x / double($dbu), 100.0)}]
  if {$offset < 12} {
    set channel [expr {int($x / double($dbu) / 100.0)}]
    dict lappend channels $channel [list $x $y $inst]
  } else {
    lappend items [list $x [list $inst]]
  }
}

dict for {channel flops} $channels {
  set middle [expr {round((100 * $channel + 6) * $dbu)}]
  set order {}
  foreach half {below above} {
    set out  {}
    set back {}
    foreach flop $flops {
      lassign $flop x y inst
      if {($half eq "below") != ($y < $spine_y)} {
        continue
      }
      if {$x < $middle} {
        lappend out [list $y $inst]
      } else {
        lappend back [list $y $inst]
      }
    }
    set away  [expr {$half eq "below" ? "-decreasing" : "-increasing"}]
    set home  [expr {$half eq "below" ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $away -index 0 $out] {
      lappend order [lindex $flop 1]
    }
    foreach flop [lsort -integer $home -index 0 $back] {
      lappend order [lindex $flop 1]
    }
  }
  lappend items [list $middle $order]
}

set located {}
foreach item [lsort -integer -decreasing -index 0 $items] {
  lappend located {*}[lindex $item 1]
}

# ===========================================================================
# Clock domains
# ===========================================================================

# A flop's domain is the net that its clock comes from, found back through
# buffers, inverters and clock gates. Every run starts at a tile and ends
# on a core register, because a run that ended on an AXI register drove
# its scan output from the divided clock's late tree and missed the port's
# budget in mode func. The ADC and AXI domains are therefore cut into
# pieces of at most half a run, and each piece opens a run of its own,
# the AXI pieces the first runs and the ADC pieces the last. Every step
# between domains then involves the core clock, to which both others are
# constrained; the ADC and AXI clocks are unrelated, and a step between
# them would be timed as an unconstrained crossing.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

set tile_domain ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    set tile_domain [clock_root [$inst findITerm core_clk]]
    break
  }
}
set domains [list $tile_domain]
set by_domain [dict create]
foreach flop $located {
  set domain [clock_root [$flop findITerm CLK]]
  if {$domain ni $domains} {
    lappend domains $domain
  }
  dict lappend by_domain $domain $flop
}
set others [lrange $domains 1 end]
if {[llength $others] > 2} {
  error "scan_stitch.tcl: [llength $others] clock domains besides the tiles' own: $others"
}
set adc_domain [lsearch -all -inline -glob $others *adc*]
set axi_domain [lsearch -all -inline -not -glob $others *adc*]
if {[llength $adc_domain] > 1 || [llength $axi_domain] > 1} {
  error "scan_stitch.tcl: no single ADC and AXI domain among $others"
}
foreach domain $domains {
  puts "scan_stitch: [llength [dict get $by_domain $domain]] flops clocked from $domain"
}

set total [llength $located]
set piece_limit [expr {$total / 32}]
set heads [lrepeat 16 {}]
set run 0
foreach domain $axi_domain {
  set flops [dict get $by_domain $domain]
  for {set first 0} {$first < [llength $flops]} {incr first $piece_limit} {
    lset heads $run [lrange $flops $first [expr {$first + $piece_limit - 1}]]
    incr run
  }
}
set axi_runs $run
foreach domain $adc_domain {
  set flops [dict get $by_domain $domain]
  set pieces {}
  for {set first 0} {$first < [llength $flops]} {incr first $piece_limit} {
    lappend pieces [lrange $flops $first [expr {$first + $piece_limit - 1}]]
  }
  set run [expr {16 - [llength $pieces]}]
  if {$run < $axi_runs} {
    error "scan_stitch.tcl: [llength $pieces] ADC pieces and $axi_runs AXI pieces in 16 runs"
  }
  foreach piece $pieces {
    lset heads $run $piece
    incr run
  }
}

# ===========================================================================
# Last flops
# ===========================================================================

# A run that ends where its band of the order ends drives its scan output
# from there. The runs of the east bands crossed the die to their ports on
# the west edge, and scan_out[10], [12] and [13] missed the port's budget in
# mode func by up to 65.1 ps at SS through seven long-wire buffers, 525 ps
# (top-signoff-14), where a path between two registers has the whole
# period. Each run therefore ends on a core register of its own next to
# its port, taken out of the order here: a free one where there is one
# within reach, since a clock gate's branch comes latest. The step across
# the die then lies between two registers.
set tails [lsort -integer -index 2 [lsort -integer -index 0 $tails]]

proc gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

proc port_place {block chain} {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops [dict get $by_domain $tile_domain]
set reach      [expr {30 * $dbu}]
set last_flops {}
foreach tail $tails {
  lassign $tail chain
  lassign [port_place $block $chain] px py
  set best ""
  set best_score 0
  foreach flop $core_flops {
    if {$flop in $last_flops} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    # A gated register counts as if it stood a reach further away.
    set score [expr {$distance + ([gated [$flop findITerm CLK]] ? $reach : 0)}]
    if {$best eq "" || $score < $best_score} {
      set best $flop
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "scan_stitch.tcl: no core register left to end chain $chain"
  }
  lappend last_flops $best
  lassign [$best getLocation] x y
  puts "scan_stitch: chain $chain ends on [$best getName],\
    [format %.1f [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]] um from scan_out\[$chain\]"
}
set ordered {}
foreach flop $core_flops {
  if {$flop ni $last_flops} {
    lappend ordered $flop
  }
}
set core_flops $ordered

# Run r takes its piece, then core registers in east-to-west order up to
# its share of the total, then its last flop.
set total [expr {$total - 16}]
set runs {}
set taken 0
for {set run 0} {$run < 16} {incr run} {
  set length [expr {($run + 1) * $total / 16 - $run * $total / 16}]
  set count  [expr {$length - [llength [lindex $heads $run]]}]
  lappend runs [list {*}[lindex $heads $run] {*}[lrange $core_flops $taken [expr {$taken + $count - 1}]] \
                     [lindex $last_flops $run]]
  incr taken $count
}
if {$taken != [llength $core_flops]} {
  error "scan_stitch.tcl: $taken core flops in runs against [llength $core_flops] found"
}

# Where a chain passes from one domain to another, a latch that is open
# while the launching clock is low holds the bit for half a cycle, so the
# step keeps its hold margin against any skew between the two trees. The
# latch stands at the launching flop, on that flop's clock net, and at the
# capturing flop only after a tile, whose pin lies inside its box.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
proc lockup {block master chain count net launch_clock launch capture} {
  set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$count"]
  if {[[$launch getMaster] getName] eq "acq_tile"} {
    lassign [$capture getLocation] x y
  } else {
    lassign [$launch getLocation] x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $launch_clock
  set output [odb::dbNet_create $block "scan_lockup_${chain}_${count}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

set run 0
foreach tail $tails {
  lassign $tail chain tile_pin
  set members [lindex $runs $run]

  # Move the tail's loads behind the last flop of the run.
  set tail_net [$tile_pin getNet]
  set loads {}
  foreach iterm [$tail_net getITerms] {
    if {$iterm ne $tile_pin} {
      lappend loads $iterm
    }
  }
  set ports [$tail_net getBTerms]

  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  $tile_pin disconnect
  $tile_pin connect $previous
  set launch_clock [[[$tile_pin getInst] findITerm core_clk] getNet]
  set launch_domain $tile_domain
  set launch [$tile_pin getInst]
  set count 0
  foreach flop $members {
    set clock_pin [$flop findITerm CLK]
    set domain [clock_root $clock_pin]
    if {$domain ne $launch_domain} {
      set previous [lockup $block $lockup_master $chain $count $previous $launch_clock $launch $flop]
      puts "scan_stitch: chain $chain passes from $launch_domain to $domain through a lockup latch"
      incr count
      incr lockups
    }
    set launch_clock [$clock_pin getNet]
    set launch_domain $domain
    set launch $flop
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach port $ports {
    $port connect $previous
  }
  odb::dbNet_destroy $tail_net
  puts "scan_stitch: chain $chain takes [llength $members] top flops after [[$tile_pin getInst] getName]"
  incr run
}
puts "scan_stitch: $lockups lockup latches"
