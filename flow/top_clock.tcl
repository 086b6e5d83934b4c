# -----------------------------------------------------------------------------
# top_clock.tcl : the top's clock tree around its partitions
# -----------------------------------------------------------------------------

# Sourced by cts.tcl when TOP_CLOCK is set (the top only). As macro sinks,
# the partitions made the tree builder delay the whole register tree by
# their internal latency (top run 4: registers at 497 to 721 ps, partition
# pins at 365 to 405 ps). Here the tree is built for the top's own registers
# alone, its leaves are evened out (clock_balance.tcl), and each partition's
# clk pin then gets a feed of its own from the clk port, padded so that the
# partition's latest flops meet the top's registers.

# Feeds use the strongest buffer at 80 um steps: BUFx12 at 50 um took
# 37 ps a step at SS, and the northern partitions' pins lie about 260 um from
# the port.
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pad_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feed_step   80.0

# A buffer at the legal site nearest to a point, given in microns
proc clock_buffer {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  lassign [nearest_site $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] site_x site_y
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return $inst
}

# A chain of buffers from a net along an L-shaped path, first in x then in
# y: one at the start, one every feed_step um and one at the end. Returns
# the last net. The buffer at the start keeps the pad beside the port off
# the first long wire (top run 5 began the chain a step away). The x leg
# runs along the south edge, since one that crossed the spine at the pin's
# height passed over the north context-store SRAM, and the global route
# made that 57 um net 27 ps long (top run 7 trials, u_cluster_3 at 331 ps
# against 269 ps from placement wires).
proc clock_chain {block master prefix from_net x0 y0 x1 y1 {first x}} {
  global feed_step
  set points {}
  set dy [expr {$y1 - $y0}]
  set dx [expr {$x1 - $x0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil($length / $feed_step)))}]
  for {set i 0} {$i <= $count} {incr i} {
    set d [expr {$length * $i / double($count)}]
    if {$first eq "x" && $d <= abs($dx)} {
      lappend points [list [expr {$x0 + ($dx < 0 ? -$d : $d)}] $y0]
    } elseif {$first eq "x"} {
      set rest [expr {$d - abs($dx)}]
      lappend points [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
    } elseif {$d <= abs($dy)} {
      lappend points [list $x0 [expr {$y0 + ($dy < 0 ? -$d : $d)}]]
    } else {
      set rest [expr {$d - abs($dy)}]
      lappend points [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
    }
  }
  set net $from_net
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [clock_buffer $block $master ${prefix}_$index $x $y]
    set out [odb::dbNet_create $block ${prefix}_net_$index]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
    incr index
  }
  return $net
}

proc pin_center {box dbu} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# =============================================================================
# Before the tree
# =============================================================================

proc top_clock_before_tree {block} {
  global partition_clocks

  # Partition clock pins are set aside.
  set partition_clocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend partition_clocks $iterm
    $iterm disconnect
  }
  puts "top_clock: [llength $partition_clocks] partition clock pins set aside"

  # Placement repair buffered some gated clock nets as long signal wires
  # (86 ps before one gated branch in a trial), which the tree then had to
  # match everywhere else. Buffers on the clock nets, found from the clk
  # port through buffers and clock gates, are removed ahead of the tree.
  set buffers {}
  set nets [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match ICG* $name]} {
        if {[string match BUF* $name]} {
          lappend buffers [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "top_clock: [llength $buffers] buffers removed from the clock nets"
}

# =============================================================================
# After the tree: partition feeds, padded to the registers' mean
# =============================================================================

# The partition's internal latency at a corner (SS unless named), from its
# view of that corner
proc partition_latency {{corner slow}} {
  set file [open $::env(BLOCK_VIEWS)/rme_cluster_$corner.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      error "top_clock: no $kind in the partition's $corner view"
    }
    lappend values $value
  }
  return $values
}

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "top_clock: no clocked register"
  }
  return [lsort -real $arrivals]
}

proc feed_arrival {name} {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    error "top_clock: $name/clk gets no clock"
  }
  return $arrival
}

# A pad buffer goes between a net and the given input pins on it. Returns
# the pad's input pin.
proc insert_pad {block net sinks name x y} {
  global pad_master
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  set pad [clock_buffer $block $pad_master $name $x $y]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $pad_net
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  return [$pad findITerm A]
}

# A clock gate with a tree below it reaches its own clock pin well ahead of
# the flops, and the path into its enable loses that lead (top run 7: the
# ingress's gate at 320 ps, the core reset's flop at 484 ps, -91.7 ps of
# setup). Where every leaf below a gate is short of its goal, the shortest
# of those shortfalls goes ahead of the gate's clock pin, in whole steps,
# before the leaves are evened out.
proc hoist_gate_delays {block target lead_ps} {
  global balance_step_master
  estimate_parasitics -placement
  set leaves [balance_leaves $block]
  set hoisted 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [pure_leaf $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set shortest ""
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set key [$cell getName]
        if {[dict exists $leaves $key]} {
          lassign [dict get $leaves $key] leaf kind arrival
          set goal [expr {$kind eq "sram" ? $target - $lead_ps : $target}]
          set need [expr {$goal - $arrival}]
          if {$shortest eq "" || $need < $shortest} {
            set shortest $need
          }
        } elseif {[string match BUF* [[$cell getMaster] getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$shortest eq ""} {
      continue
    }
    set steps [expr {int(floor($shortest / 19.0))}]
    if {$steps <= 0} {
      continue
    }
    set box [$inst getBBox]
    for {set step 0} {$step < $steps} {incr step} {
      set net [$clock getNet]
      set name "clkbal_gate_${hoisted}"
      set buffer [odb::dbInst_create $block $balance_step_master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      $clock disconnect
      $clock connect $out
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      lassign [nearest_site $block [$box xMin] [$box yMin]] site_x site_y
      $buffer setLocation $site_x $site_y
      $buffer setPlacementStatus PLACED
      incr hoisted
    }
    incr gates
  }
  detailed_placement
  puts "top_clock: $hoisted buffers ahead of $gates clock gates"
}

# The tree builder left some leaf buffers far from the flops they drive:
# in top run 8 the context-store beat groups' leaves stood 40 to 50 um from
# their flops' centre, were sized up to BUFx24 for their slow edges, and
# still reached 229 ps of clock slew routed. A leaf buffer that stands more
# than limit_um from the centre of its flops is moved to that centre.
proc center_leaves {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set distances {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || [$leaf getPlacementStatus] ne "PLACED"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set flops 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {![string match *DF* [[$sink getMaster] getName]]} {
        set flops 0
        break
      }
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$flops || $count == 0} {
      continue
    }
    set box [$leaf getBBox]
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x) + \
                         abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y)) / $dbu}]
    if {$distance <= $limit_um} {
      continue
    }
    lappend distances $distance
    set x [expr {round($center_x - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round($center_y - ([$box yMax] - [$box yMin]) / 2.0)}]
    lassign [nearest_site $block $x $y] site_x site_y
    $leaf setLocation $site_x $site_y
    incr moved
  }
  detailed_placement
  set distances [lsort -real $distances]
  puts [format "top_clock: %d leaf buffers moved to their flops' centre, from %s um away" \
    $moved [expr {$moved > 0 ? "[format %.1f [lindex $distances 0]] to [format %.1f [lindex $distances end]]" : "no more than $limit_um"}]]
}

# The tree builder gives the few clock gates of the channels and the spine
# leaves of two or three sinks, up to 120 um across, and legalizes the leaf
# buffer at their centre, often in a channel. The global route took one such
# leaf (an ingress gate at the die's west end and a lane's spine gate) over
# 300 um of M4 to M7, and read 222 ps of wire and 666 ps of slew on it, so
# that hold before repair fell to -222 ps (the one build's first global
# route). A clock gate or register of such a net more than limit_um from
# its driver is fed by a chain of feed buffers instead, run first along the
# spine or channel that holds the driver and never across a partition.
# Buffers of the tree keep their nets: chains on the tree's inner levels
# too stacked up to three on one gate's path and took it 190 ps past the
# registers, beyond what the balancing steps, which only add delay, could
# even out (hold -188 ps before repair in a trial of this step).
proc chain_far_sinks {block limit_um} {
  global feed_master
  set dbu [$block getDbUnitsPerMicron]
  set spine_x0 0.0
  set spine_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
      set spine_x0 [expr {max($spine_x0, [$box xMax] / double($dbu))}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin] / double($dbu))}]
    }
  }
  set chains 0
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]] ||
        [string match clkfeed_* [$source getName]] || [string match clkroot_pad_* [$source getName]]} {
      continue
    }
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] + $buffers > 4} {
      continue
    }
    lassign [pin_center [$driver getBBox] $dbu] x0 y0
    set first [expr {$x0 > $spine_x0 && $x0 < $spine_x1 ? "y" : "x"}]
    foreach sink $sinks {
      lassign [pin_center [$sink getBBox] $dbu] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length <= $limit_um} {
        continue
      }
      $sink disconnect
      $sink connect [clock_chain $block $feed_master clklong_$chains $net $x0 $y0 $x1 $y1 $first]
      lappend lengths $length
      incr chains
    }
  }
  detailed_placement
  set lengths [lsort -real $lengths]
  puts [format "top_clock: %d far clock sinks fed by chains, %s um from their drivers" $chains \
    [expr {$chains > 0 ? "[format %.1f [lindex $lengths 0]] to [format %.1f [lindex $lengths end]]" : "none over $limit_um"}]]
}

proc top_clock_after_tree {block} {
  global feed_master pad_master partition_clocks
  set dbu [$block getDbUnitsPerMicron]
  center_leaves $block 10.0
  chain_far_sinks $block 60.0
  lassign [partition_latency] internal_min internal_max
  set arrivals [register_arrivals]
  puts [format "top_clock: %d registers at %.1f to %.1f ps; partition internal %.1f to %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $internal_min $internal_max]

  # Each feed is: the port net, pad buffers beside the port where the feed
  # is early, then a chain to the pin. The slowest feed takes no pad, since
  # it sets the pin target: with a pad on every feed, the pins of top run 7
  # came out at 214 to 245 ps against 225 ps.
  set bterm [$block findBTerm clk]
  set port_net [$bterm getNet]
  set roots [$port_net getITerms]
  lassign [pin_center [[lindex [$bterm getBPins] 0] getBBox] $dbu] start_x start_y
  set feeds {}
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    lassign [pin_center [$iterm getBBox] $dbu] pin_x pin_y
    set end [clock_chain $block $feed_master clkfeed_$name $port_net $start_x $start_y $pin_x $pin_y]
    $iterm connect $end
    lappend feeds [list $name [$block findInst clkfeed_${name}_0]]
  }

  # The registers' leaves are evened out to a target that the slowest feed
  # can meet with the partition's latest flops behind it. Where the
  # registers are earlier than that, the whole register tree is delayed at
  # its root first, by pads between the port and the tree's first buffer,
  # placed beside that buffer. Arrivals here carry the 5% late derate, and
  # the view's latency does not.
  set derate 1.05
  set behind [expr {$derate * ($internal_max - 8.0)}]
  lassign [pin_center [[lindex $roots 0] getBBox] $dbu] root_x root_y
  set root_pads 0
  set entry $roots
  while {1} {
    estimate_parasitics -placement
    set latest 0.0
    foreach feed $feeds {
      set latest [expr {max($latest, [feed_arrival [lindex $feed 0]])}]
    }
    set leaf_arrivals {}
    dict for {key value} [balance_leaves $block] {
      if {[lindex $value 1] eq "flop"} {
        lappend leaf_arrivals [lindex $value 2]
      }
    }
    set level [percentile $leaf_arrivals 0.98]
    if {$level >= $latest + $behind - 10.0 || $root_pads >= 40} {
      break
    }
    set entry [list [insert_pad $block $port_net $entry clkroot_pad_$root_pads $root_x $root_y]]
    incr root_pads
  }
  # The SRAM leaves aim at the flops' target itself. In partition run 8,
  # routed, they came 13 to 41 ps earlier than their placement estimate,
  # and the flops about 7 ps earlier, so the lead that the partition's 20 ps
  # aimed at came out twice as large.
  set level [expr {max($level, $latest + $behind)}]
  hoist_gate_delays $block $level 0.0
  set level [clock_balance $block $level 0.0 5.0 35.0]
  set target [expr {$level - $behind}]
  puts [format "top_clock: registers' leaves at %.1f ps after %d root pads, slowest feed %.1f ps, pin target %.1f ps" \
    $level $root_pads $latest $target]

  # Pads are added one at a time, each between the port and the cell that
  # took its input there, until the pin comes within half a pad (about
  # 12 ps) of its target.
  foreach feed $feeds {
    lassign $feed name first
    set entry [list [$first findITerm A]]
    set pads 0
    while {1} {
      estimate_parasitics -placement
      set arrival [feed_arrival $name]
      if {$arrival >= $target - 12.0 || $pads >= 40} {
        break
      }
      set entry [list [insert_pad $block $port_net $entry clkfeed_${name}_pad_$pads $start_x $start_y]]
      incr pads
    }
    puts [format "top_clock: %s/clk at %.1f ps through %d pad buffers (target %.1f ps)" \
      $name $arrival $pads $target]
  }
}

# =============================================================================
# After the first global route: partition feeds
# =============================================================================

# The feeds were padded on placement wires at the tree stage, where a detour
# does not show. In the next-top run the global route took the climb of
# u_cluster_2's feed off the spine's west edge, whose M5 and M7 tracks the
# dispatcher's and the ingress's wires fill at the west channel's mouth, and
# over the report-queue SRAM (170 um of wire for a 75 um leg); routed, that
# pin came 54 ps after the median of the four. A feed later than the pin
# target of the tree stage, taken from the median of the flops' leaves on
# these wires, by more than half of its first pad loses that pad here. The
# median of the four feeds served badly as the target: with the calibrated
# RC it took the pad off u_cluster_2 at 23 ps over that median, and setup
# before repair fell from -94.9 to -139.0 ps and hold to -34.8 ps (trial
# 14f). Against the flops' target it took pads off both north feeds (trial
# 14g), since the global route reads the feeds' long upper-layer legs
# later than their routed wires. The step therefore only reports the feeds
# unless FEED_PADS_AT_GLOBAL_ROUTE is set, which no stage does, and the ECO
# round judges them on routed wires. The removal runs in an incremental
# route of the session that made the first route, whose routes are loaded:
# removed outside one, the pad's merged net kept its old route, and hold
# read -102.4 ps before repair (trial 14e).
proc top_feeds_after_global_route {block} {
  estimate_parasitics -global_routing
  set partitions {}
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend partitions [$inst getName]
      lappend arrivals [feed_arrival [$inst getName]]
    }
  }
  lassign [partition_latency] internal_min internal_max
  set flop_arrivals {}
  dict for {key entry} [balance_leaves $block] {
    if {[lindex $entry 1] eq "flop"} {
      lappend flop_arrivals [lindex $entry 2]
    }
  }
  set target [expr {[percentile $flop_arrivals 0.5] - 1.05 * ($internal_max - 8.0)}]
  set port_net [[$block findBTerm clk] getNet]
  set removed {}
  foreach name $partitions arrival $arrivals {
    set first_pad ""
    foreach iterm [$port_net getITerms] {
      if {[string match clkfeed_${name}_pad_* [[$iterm getInst] getName]]} {
        set first_pad [[$iterm getInst] getName]
      }
    }
    set pad_delay 0.0
    if {$first_pad ne ""} {
      set pad_delay [expr {[get_property [get_pins $first_pad/Y] arrival_max_rise] -
                           [get_property [get_pins $first_pad/A] arrival_max_rise]}]
    }
    puts [format "top_clock: %s/clk at %.1f ps on the first global route, target %.1f ps" $name $arrival $target]
    if {[info exists ::env(FEED_PADS_AT_GLOBAL_ROUTE)] && $first_pad ne "" && $arrival - $target > 0.5 * $pad_delay} {
      puts [format "top_clock: %s taken out of the feed of %s (%.1f ps)" $first_pad $name $pad_delay]
      lappend removed $first_pad
    }
  }
  global_route -start_incremental
  foreach pad $removed {
    remove_buffers $pad
  }
  global_route -end_incremental
  return [llength $removed]
}

# =============================================================================
# After global route: leaves and feeds on the global route's wires
# =============================================================================

# The leaves and feeds above were evened out on placement wires. Routed, the
# spine's clock nets came out far from that estimate: in top run 8 the top's
# sinks lay at 455.8 to 583.7 ps nominal at SS (1st to 99th percentile
# 463.1 to 532.6 ps), and the feed of u_cluster_2 55 ps behind its estimate.
# Here, in the global route's incremental session, the leaves are evened
# out again on the global route's wires: steps go ahead of early leaves,
# and late leaves lose balancing steps, their own first and then those
# ahead of their clock gate, whose other leaves then take steps of their
# own.

# Steps are taken out and put in through the resizer (remove_buffers,
# insert_buffer), which keeps the wire estimates of the incremental
# global route in step: a step destroyed in the database directly left
# the next hold repair of a trial stopped with EST-0104 (inconsistent
# parasitics state).

# The buffers named by a pattern that stand in a chain directly ahead of a
# cell's clock input, nearest first, each driving the next alone
proc steps_ahead {cell pattern} {
  set steps {}
  set input [leaf_input $cell]
  if {$input eq ""} {
    return {}
  }
  set net [$input getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match $pattern [$inst getName]]} {
      break
    }
    lappend steps $inst
    set net [[$inst findITerm A] getNet]
  }
  return $steps
}

# The pure leaves below a clock gate, through buffers
proc gate_leaves {gate leaves} {
  set below {}
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[dict exists $leaves [$cell getName]]} {
        lappend below [$cell getName]
      } elseif {[string match BUF* [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $below]
}

# The global route's estimate overstates the spread of the routed
# arrivals: on top run 8's tree, the routed sinks followed 0.635 times the
# first global route's arrival (correlation 0.86, 7.4 ps left over), where
# the placement estimate explained far less (correlation 0.55, 12.0 ps
# left over). A leaf's distance from the target is therefore read at
# gr_scale times its distance on the global route's wires. The target is
# the median of the flops' leaves, so that about as many leaves lose steps
# as gain them, and the insertion delay does not grow. With the calibrated
# layer RC the routed flops of top run 14b followed 0.90 times the global
# route's arrival (correlation 0.995), but a trial at 0.90 (top run 14c)
# took 12 steps out ahead of clock gates and left the enables of the report
# arbiter's entry gates 80 ps short of setup, so the balancing keeps the
# smaller factor, which corrects less than the routed spread would allow.
set gr_scale 0.64

# Leaves more than the tolerance behind the flops' median lose balancing
# steps, their own first and then those ahead of their clock gate, and
# leaves ahead of it take new steps named PREFIX_N. A leaf's distance from
# the median is read at SCALE times its distance on the loaded wires.
proc even_leaves {block scale prefix} {
  global balance_step_master
  set step_ps 19.0
  set tolerance 5.0
  set leaves [balance_leaves $block]
  set flop_arrivals {}
  dict for {key entry} $leaves {
    if {[lindex $entry 1] eq "flop"} {
      lappend flop_arrivals [lindex $entry 2]
    }
  }
  set level [percentile $flop_arrivals 0.5]
  set sorted [lsort -real $flop_arrivals]
  puts [format "top_clock: %d leaves, flops' leaves at %.1f to %.1f ps (98th percentile %.1f ps), target %.1f ps" \
    [dict size $leaves] [lindex $sorted 0] [lindex $sorted end] [percentile $flop_arrivals 0.98] $level]

  # Each leaf's expected arrival, as steps come out
  set expected [dict create]
  dict for {key entry} $leaves {
    dict set expected $key [lindex $entry 2]
  }

  set removed {}
  set still_late 0
  dict for {key entry} $leaves {
    lassign $entry leaf kind arrival
    set late [expr {$scale * ($arrival - $level)}]
    if {$late <= $tolerance} {
      continue
    }
    set own [steps_ahead $leaf "clkbal_\[0-9\]*"]
    set count [expr {min([llength $own], int(ceil(($late - $tolerance) / $step_ps)))}]
    foreach step [lrange $own 0 [expr {$count - 1}]] {
      lappend removed [$step getName]
    }
    dict set expected $key [expr {$arrival - $count * $step_ps / $scale}]
    if {$late - $count * $step_ps > $tolerance} {
      incr still_late
    }
  }
  set gate_removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $leaves [$gate getName]]} {
      continue
    }
    set below [gate_leaves $gate $leaves]
    if {[llength $below] == 0} {
      continue
    }
    set latest ""
    foreach key $below {
      set value [dict get $expected $key]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
    set late [expr {$scale * ($latest - $level)}]
    if {$late <= $tolerance} {
      continue
    }
    set hoisted [steps_ahead $gate "clkbal_gate_*"]
    set count [expr {min([llength $hoisted], int(ceil(($late - $tolerance) / $step_ps)))}]
    if {$count == 0} {
      continue
    }
    foreach step [lrange $hoisted 0 [expr {$count - 1}]] {
      lappend removed [$step getName]
      incr gate_removed
    }
    foreach key $below {
      dict set expected $key [expr {[dict get $expected $key] - $count * $step_ps / $scale}]
    }
  }

  # New steps go ahead of the leaves' clock inputs, each at the leaf.
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {key entry} $leaves {
    lassign $entry leaf kind arrival
    set steps [expr {int(floor(($scale * ($level - [dict get $expected $key]) + $tolerance) / $step_ps))}]
    if {$steps <= 0} {
      continue
    }
    set input [leaf_input $leaf]
    if {$input eq ""} {
      continue
    }
    set pin [sta::find_pin "[$leaf getName]/[[$input getMTerm] getName]"]
    set box [$leaf getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell [$balance_step_master getName] -load_pins [list $pin] \
        -location $location -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
      incr added
    }
  }
  set leaf_removed [expr {[llength $removed] - $gate_removed}]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "top_clock: $leaf_removed leaf steps and $gate_removed gate steps taken out, $added steps added; $still_late leaves late beyond their own steps"
  return [expr {[llength $removed] + $added}]
}

proc top_clock_after_global_route {block} {
  global gr_scale
  estimate_parasitics -global_routing
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      puts [format "top_clock: %s/clk at %.1f ps on global route wires" [$inst getName] [feed_arrival [$inst getName]]]
    }
  }

  # The steps are moved here only where CLOCK_STEPS_AT_GLOBAL_ROUTE is set,
  # which no stage does. In the one build the incremental route that
  # placed them (78 leaf and 9 gate steps out, 38 in) ended with overflow
  # (GRT-0116) after a repair that had met setup and hold. The ECO round
  # evens the leaves out on the extracted wires instead.
  if {![info exists ::env(CLOCK_STEPS_AT_GLOBAL_ROUTE)]} {
    puts "top_clock: steps left as the tree stage placed them"
    return
  }
  even_leaves $block $gr_scale clkbal_gr

  detailed_placement
  set held 0
  foreach cell [$block getInsts] {
    if {[string match clkbal_gr_* [$cell getName]] && [$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus FIRM
      incr held
    }
  }
  puts "top_clock: $held new steps held in place"
}
