# -----------------------------------------------------------------------------
# clock_ceiling.tcl : the latest clock sinks brought under a ceiling by SLVT
# twins of their clock cells
# -----------------------------------------------------------------------------

# Run on a trimmed, routed database (CEIL_DATABASE, rewritten in place)
# with the parasitics of its trim (CEIL_SPEF), at FLOW_CORNERS together.
# A twin has the LVT cell's footprint and pins, so no wire changes.
#
# Arrivals are those of the clock at SS, with the SDC's derates and
# driving cell, as sign-off times the design: early for the earliest sink,
# late for the others. The ceiling is CEIL_SPREAD_PS above the earliest
# sink's early arrival; the flow sets the spread from the clock-tree limits
# (flow.mk).
#
# The sinks above the ceiling are taken from the latest down. Each one's
# clock cells are swapped one at a time from the leaf up, and a swap is
# kept when the sink comes earlier, no sink below the cell comes earlier
# than the earliest sink of the design, the worst hold stays at
# CEIL_HOLD_MARGIN or where it was, setup likewise at CEIL_SETUP_MARGIN,
# and no slew miss is added. A cell is tried once. In the top
# (CEIL_MODE=top) no cell above a partition's clk pin is swapped, since
# that would bring every sink of the partition in, the earliest with them.
# The partition's port registers are not barred: the top's link registers
# that capture their outputs hold by a few picoseconds, and the top's last
# fix (last_fix.tcl) mends a hold miss that the partition's views show.
# A sink that stays above the ceiling is reported, and left for the
# clock-tree check to judge.

set_thread_count $::env(FLOW_THREADS)
read_db $::env(CEIL_DATABASE)
source $::env(PROJECT_DIR)/flow/libraries.tcl
cell_choice
set db    [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(CEIL_SPEF)
}

set hold_floor   [expr {min([sta::worst_slack -min], $::env(CEIL_HOLD_MARGIN))}]
set setup_floor  [expr {min([sta::worst_slack -max], $::env(CEIL_SETUP_MARGIN))}]

proc ceil_report {tag} {
  puts [format "clock_ceiling: %s: setup %.2f ps, hold %.2f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
ceil_report "source"

# The SLVT twin of an LVT cell, or "" where none has the same outline and
# the same pin shapes
proc twin_of {name} {
  global db
  set master [[db_inst $name] getMaster]
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach term [$master getMTerms] {
    set twin_term [$twin findMTerm [$term getName]]
    if {$twin_term eq "NULL"} {
      return ""
    }
    foreach {pins boxes} [list [$term getMPins] from [$twin_term getMPins] to] {
      set $boxes {}
      foreach pin $pins {
        foreach box [$pin getGeometry] {
          lappend $boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $from] ne [lsort $to]} {
      return ""
    }
  }
  return $twin_name
}

# The clock cells above a clock pin, from the leaf up: buffers entered at
# A and clock gates at CLK. Chains are kept by cell, so each is walked once.
set chain_memo [dict create]
proc chain_above {pin} {
  global chain_memo
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $chain_memo $name]} {
    return [dict get $chain_memo $name]
  }
  set master [get_property $cell ref_name]
  if {[string match BUF* $master]} {
    set input A
  } elseif {[string match ICG* $master]} {
    set input CLK
  } else {
    dict set chain_memo $name {}
    return {}
  }
  set chain [concat [list $name] [chain_above [get_pins -of_objects $cell -filter "lib_pin_name == $input"]]]
  dict set chain_memo $name $chain
  return $chain
}

# The database's instance of a cell that STA names
proc db_inst {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "clock_ceiling: no instance $name in the database"
  }
  return $inst
}

# =============================================================================
# Sinks, the cells above them, and the cells barred
# =============================================================================

set sinks  {}
set chains [dict create]
set below  [dict create]
set barred [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set chain [chain_above $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rme_cluster"} {
    foreach name $chain {
      dict set barred $name 1
    }
    continue
  }
  set pin_name [get_full_name $pin]
  lappend sinks $pin_name
  dict set chains $pin_name $chain
  foreach name $chain {
    dict lappend below $name $pin_name
  }
}
puts "clock_ceiling: [llength $sinks] sinks, [dict size $below] clock cells above them, [dict size $barred] barred"

# The late arrival over the loaded corners is that at SS.
proc late_of {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# The early arrival at SS; the pin property would give FF's.
proc early_of {pin_name} {
  sta::redirect_string_begin
  sta::report_arrival [get_pins $pin_name] -scene slow -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+} $text -> early]} {
    error "clock_ceiling: no rising clk arrival at SS at $pin_name: $text"
  }
  return $early
}

set earliest 1e9
set latest   -1e9
set early_at [dict create]
foreach pin_name $sinks {
  set early [early_of $pin_name]
  dict set early_at $pin_name $early
  set late  [late_of $pin_name]
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $pin_name
  }
  set latest [expr {max($latest, $late)}]
}
set ceiling [expr {$earliest + $::env(CEIL_SPREAD_PS)}]
puts [format "clock_ceiling: sinks at %.1f ps early (%s) to %.1f ps late at SS, ceiling %.1f ps" \
  $earliest $earliest_pin $latest $ceiling]

# =============================================================================
# Swaps
# =============================================================================

set over {}
foreach pin_name $sinks {
  set late [late_of $pin_name]
  if {$late > $ceiling} {
    lappend over [list $pin_name $late]
  }
}
set over [lsort -real -decreasing -index 1 $over]
puts "clock_ceiling: [llength $over] sinks above the ceiling"

# The early arrivals are kept in early_at. A kept swap lowers those below
# the cell by the gain that the swap gave its sink's late arrival, more
# than their early arrivals fall, so only sinks that may have come within
# reach of the earliest are timed again.
set reach   12.0
set swapped [dict create]
set tried   [dict create]
foreach entry $over {
  set pin_name [lindex $entry 0]
  foreach name [dict get $chains $pin_name] {
    if {[late_of $pin_name] <= $ceiling} {
      break
    }
    set key $name
    if {[dict exists $barred $name] || [dict exists $tried $key]} {
      continue
    }
    dict set tried $key 1
    set twin [twin_of $key]
    if {$twin eq ""} {
      continue
    }
    set cell   [get_cells $name]
    set master [get_property $cell ref_name]
    set before [late_of $pin_name]
    set slews  [sta::max_slew_violation_count]
    replace_cell $cell $twin
    set after [late_of $pin_name]
    set gain  [expr {$before - $after}]
    set lowest 1e9
    set timed {}
    foreach sink [dict get $below $name] {
      if {[dict get $early_at $sink] - $gain < $earliest + $reach} {
        set early [early_of $sink]
        lappend timed $sink $early
        set lowest [expr {min($lowest, $early)}]
      }
    }
    set hold  [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    set fails {}
    if {$gain <= 0.05} {
      lappend fails [format "gain %.2f ps" $gain]
    }
    if {$lowest < $earliest} {
      lappend fails [format "a sink below at %.1f ps early" $lowest]
    }
    if {$hold < $hold_floor} {
      lappend fails [format "hold %.2f ps" $hold]
    }
    if {$setup < $setup_floor} {
      lappend fails [format "setup %.2f ps" $setup]
    }
    if {[sta::max_slew_violation_count] > $slews} {
      lappend fails "slew"
    }
    if {[llength $fails] == 0} {
      dict set swapped $key $master
      foreach sink [dict get $below $name] {
        dict set early_at $sink [expr {[dict get $early_at $sink] - $gain}]
      }
      foreach {sink early} $timed {
        dict set early_at $sink $early
      }
      puts [format "clock_ceiling: %s to %s: %s %.1f -> %.1f ps" $key $twin $pin_name $before $after]
    } else {
      replace_cell $cell $master
      puts "clock_ceiling: $key kept as $master: [join $fails {, }]"
    }
  }
}

# =============================================================================
# Result
# =============================================================================

set left 0
set latest -1e9
set latest_pin ""
foreach pin_name $sinks {
  set late [late_of $pin_name]
  if {$late > $ceiling} {
    incr left
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin $pin_name
  }
}
# The latest sinks left above the ceiling, with their clock cells
set shown 0
foreach entry [lsort -real -decreasing -index 1 [lmap pin_name $sinks {list $pin_name [late_of $pin_name]}]] {
  lassign $entry pin_name late
  if {$late <= $ceiling || $shown == 10} {
    break
  }
  set cells {}
  foreach name [dict get $chains $pin_name] {
    lappend cells "$name [[[db_inst $name] getMaster] getName]"
  }
  puts [format "clock_ceiling: left %s at %.1f ps: %s" $pin_name $late [join $cells {, }]]
  incr shown
}
ceil_report "[dict size $swapped] clock cells swapped"
puts [format "clock_ceiling: latest sink %s at %.1f ps, %d sinks above the ceiling" \
  $latest_pin $latest $left]
dict for {name master} $swapped {
  puts "clock_ceiling: swapped $name $master"
}
write_db $::env(CEIL_DATABASE)
