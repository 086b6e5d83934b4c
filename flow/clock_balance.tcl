# -----------------------------------------------------------------------------
# clock_balance.tcl : leaf delays that even out the clock tree
# -----------------------------------------------------------------------------

# The tree builder balances the branches behind clock gates coarsely: in
# partition run 7 the groups of one gate each reached their flops between
# 233 and 307 ps, and the ungated leaves came last. Each leaf here is the
# cell that drives sinks (a leaf buffer, a clock gate or an SRAM's own
# buffer). Buffers go ahead of its clock input until its latest sink comes
# within a tolerance of a common target. Leaves behind the target keep
# their delay, so the target is a high percentile of the flops' leaves.

set balance_step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The buffer keeps 4 um from the row's end, where the thin M1 and M2 rails
# are fed from the first M5 strap only: at the end itself the partition's
# VSS dropped 0.75% under the virus load, against 0.5%.
proc nearest_site {block x y} {
  set best ""
  set best_distance 0
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 10 * $dbu} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin] + 4 * $dbu), [$box xMax] - 4 * $dbu)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

proc balance_leaves {block} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      continue
    }
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![pure_leaf $leaf]} {
      continue
    }
    set kind flop
    if {[$master isBlock]} {
      set kind sram
    }
    set key [$leaf getName]
    if {[dict exists $leaves $key]} {
      lassign [dict get $leaves $key] old_leaf old_kind old_arrival
      if {$old_kind eq "sram"} {
        set kind sram
      }
      set arrival [expr {max($arrival, $old_arrival)}]
    }
    dict set leaves $key [list $leaf $kind $arrival]
  }
  return $leaves
}

proc leaf_input {leaf} {
  foreach name {A CLK} {
    set iterm [$leaf findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# A cell that also drives other clock cells is left alone, since a delay
# there would move the leaves below it too.
proc pure_leaf {leaf} {
  set net ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set name [[[$load getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name] || [string match INV* $name]} {
      return 0
    }
  }
  return 1
}

# Leaves whose sinks see a slow edge can be sized up first. The estimate of
# placed wires is about half the routed slew (top run 7: 64 ps here, 120 ps
# at TT in sign-off, against 60 ps). Larger leaves load the net above them,
# which made a partition trial's latest leaf 7 ps later, so the partition,
# whose clock slew passes, is not sized.
set leaf_sizes {
  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# A leaf that the legalizer moves away from its sinks to make room for its
# larger size is put back at its old size and place: in top run 8 the
# leaves sized to BUFx24 ended a median of 43 um from their sinks' centre,
# against 2 um for BUFx12, and their routed clock slew reached 229 ps.
proc size_leaves {block limit_ps} {
  global leaf_sizes
  set dbu [$block getDbUnitsPerMicron]
  set before [dict create]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set slews [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      lassign [sta::sta_to_db_pin $pin] iterm bterm
      if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf [$driver getInst]
      set slew [get_property $pin slew_max]
      set key [$leaf getName]
      if {![dict exists $slews $key] || [lindex [dict get $slews $key] 1] < $slew} {
        dict set slews $key [list $leaf $slew]
      }
    }
    set resized 0
    dict for {key entry} $slews {
      lassign $entry leaf slew
      if {$slew <= $limit_ps || ![pure_leaf $leaf]} {
        continue
      }
      set name [[$leaf getMaster] getName]
      foreach sizes $leaf_sizes {
        set index [lsearch -exact $sizes $name]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          if {![dict exists $before $key]} {
            dict set before $key [list $leaf [$leaf getMaster] [$leaf getLocation]]
          }
          $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
          incr resized
        }
      }
    }
    puts "clock_balance: round $round of sizing, $resized leaves sized up"
    if {$resized == 0} {
      break
    }
  }
  detailed_placement
  set restored 0
  dict for {key entry} $before {
    lassign $entry leaf master location
    lassign $location old_x old_y
    lassign [$leaf getLocation] new_x new_y
    if {abs($new_x - $old_x) + abs($new_y - $old_y) > 4 * $dbu} {
      $leaf swapMaster $master
      $leaf setLocation $old_x $old_y
      incr restored
    }
  }
  if {$restored > 0} {
    detailed_placement
  }
  puts "clock_balance: [expr {[dict size $before] - $restored}] leaves sized up, $restored put back where the legalizer moved them over 4 um"
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
  return [lindex $sorted $index]
}

# Returns the target. A target of 0 takes the percentile of the flops'
# leaves. A slew limit above 0 sizes the leaves first. SRAM leaves aim lead_ps ahead of it, since the flops that feed an
# SRAM must cover its 50 ps hold time.
proc clock_balance {block target lead_ps tolerance_ps {slew_limit_ps 0} {rounds 6}} {
  global balance_step_master
  set dbu [$block getDbUnitsPerMicron]
  if {$slew_limit_ps > 0} {
    size_leaves $block $slew_limit_ps
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [balance_leaves $block]
    set flop_arrivals {}
    dict for {key entry} $leaves {
      lassign $entry leaf kind arrival
      if {$kind eq "flop"} {
        lappend flop_arrivals $arrival
      }
    }
    if {$round == 0} {
      if {$target == 0} {
        set target [percentile $flop_arrivals 0.98]
      }
      puts [format "clock_balance: %d leaves, flops' leaves at %.1f to %.1f ps, target %.1f ps" \
        [dict size $leaves] [lindex [lsort -real $flop_arrivals] 0] \
        [lindex [lsort -real $flop_arrivals] end] $target]
    }
    set inserted 0
    dict for {key entry} $leaves {
      lassign $entry leaf kind arrival
      set goal $target
      if {$kind eq "sram"} {
        set goal [expr {$target - $lead_ps}]
      }
      # A step adds 17 to 19 ps at SS. A leaf may end up to the tolerance
      # past its goal, and up to a step short of it, since a late leaf
      # raises the tree's insertion delay.
      set steps [expr {int(floor(($goal - $arrival + $tolerance_ps) / 19.0))}]
      if {$steps <= 0} {
        continue
      }
      set input [leaf_input $leaf]
      if {$input eq ""} {
        continue
      }

      set box [$leaf getBBox]
      for {set step 0} {$step < $steps} {incr step} {
        set net [$input getNet]
        set name "clkbal_${added}"
        set buffer [odb::dbInst_create $block $balance_step_master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        $input disconnect
        $input connect $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        lassign [nearest_site $block [$box xMin] [$box yMin]] site_x site_y
        $buffer setLocation $site_x $site_y
        $buffer setPlacementStatus PLACED
        incr added
        incr inserted
      }
    }
    puts "clock_balance: round $round, $inserted buffers"
    if {$inserted == 0} {
      break
    }
    detailed_placement
  }

  estimate_parasitics -placement
  set leaves [balance_leaves $block]
  set arrivals {}
  set sram_arrivals {}
  dict for {key entry} $leaves {
    lassign $entry leaf kind arrival
    if {$kind eq "flop"} {
      lappend arrivals $arrival
    } else {
      lappend sram_arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock_balance: %d buffers; flops' leaves at %.1f to %.1f ps, SRAMs' at %s ps" \
    $added [lindex $arrivals 0] [lindex $arrivals end] \
    [join [lmap value [lsort -real $sram_arrivals] {format %.1f $value}] " "]]
  return $target
}
