# -----------------------------------------------------------------------------
# last_fix.tcl : the top's last hold and slew misses mended by SLVT twins
# -----------------------------------------------------------------------------

# Run on the trimmed, routed top (FIX_DATABASE, rewritten in place) with the
# parasitics of its ECO round (FIX_SPEF), at FLOW_CORNERS together. A twin
# has the LVT cell's footprint and pins, so no wire changes and the
# parasitics stay those of the routed database.
#
# - A hold endpoint under FIX_HOLD_MARGIN: the clock cells of its capturing
#   flop below the cell that it shares with the launching flop's clock take
#   their SLVT twins one at a time, from the leaf up. A swap is kept when the
#   endpoint gains, the design's worst hold does not fall, setup stays at
#   FIX_SETUP_MARGIN or where it was, and no slew miss is added.
# - A slew miss: the net's driver takes its SLVT twin, kept when the slew
#   falls, the worst hold stays at FIX_HOLD_MARGIN or where it was, setup as
#   above, and no slew miss is added.
#
# The stage does not judge clock skew: a swapped clock cell clocks its sinks
# a picosecond or two earlier, and the clock-tree check reads the result. A
# miss that no swap mends is reported, and left for sign-off to fail.

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FIX_DATABASE)
source $::env(PROJECT_DIR)/flow/libraries.tcl
cell_choice
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FIX_SPEF)
}

set hold_margin  $::env(FIX_HOLD_MARGIN)
set setup_margin $::env(FIX_SETUP_MARGIN)
set setup_floor  [expr {min([sta::worst_slack -max], $setup_margin)}]

proc fix_report {tag} {
  puts [format "last_fix: %s: setup %.2f ps, hold %.2f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
fix_report "source"

# The SLVT twin of an LVT cell, or "" where none has the same outline and pins
proc twin_of {cell} {
  global db
  set master_name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  set master [$db findMaster $master_name]
  set twin   [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach term [$master getMTerms] {
    if {[$twin findMTerm [$term getName]] eq "NULL"} {
      return ""
    }
  }
  return $twin_name
}

# The clock cells above a flop's clock pin, from the leaf up: buffers and
# clock gates, entered at A and at CLK.
proc clock_chain {cell} {
  set chain {}
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    lappend chain [get_full_name $driver_cell]
    set pin [get_pins -quiet -of_objects $driver_cell -filter "lib_pin_name == $input"]
  }
  return $chain
}

proc endpoint_hold {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Every slew miss as {pin slack}; a line of the report that is not
# understood stops the stage.
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set misses {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      error "last_fix: slew report line not understood: $line"
    }
    lappend misses [list $pin $slack]
  }
  if {[llength $misses] != [sta::max_slew_violation_count]} {
    error "last_fix: [llength $misses] slew misses listed, [sta::max_slew_violation_count] counted"
  }
  return $misses
}

set swaps {}

# =============================================================================
# Hold
# =============================================================================

set tried [dict create]
for {set round 0} {$round < 50 && [sta::worst_slack -min] < $hold_margin} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  if {[dict exists $tried $endpoint_name]} {
    puts "last_fix: no further swap mends hold at $endpoint_name"
    break
  }
  dict set tried $endpoint_name 1
  set capture [clock_chain [get_cells -of_objects $endpoint]]
  set start [get_property $path startpoint]
  set launch {}
  if {![get_property $start is_port]} {
    set launch [clock_chain [get_cells -of_objects $start]]
  }
  foreach name $capture {
    if {[lsearch -exact $launch $name] >= 0 || [endpoint_hold $endpoint] >= $hold_margin} {
      break
    }
    set cell [get_cells $name]
    set twin [twin_of $cell]
    if {$twin eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    set before      [endpoint_hold $endpoint]
    set hold_before [sta::worst_slack -min]
    set slew_before [sta::max_slew_violation_count]
    replace_cell $cell $twin
    if {[endpoint_hold $endpoint] > $before && [sta::worst_slack -min] >= $hold_before \
          && [sta::worst_slack -max] >= $setup_floor && [sta::max_slew_violation_count] <= $slew_before} {
      lappend swaps $name $master $twin
      puts [format "last_fix: %s to %s: hold at %s %.2f -> %.2f ps" $name $twin $endpoint_name $before [endpoint_hold $endpoint]]
    } else {
      replace_cell $cell $master
    }
  }
}
fix_report "hold"

# =============================================================================
# Slew
# =============================================================================

set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
foreach miss [slew_misses] {
  lassign $miss pin_name slack
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "last_fix: slew at $pin_name: no single driving cell"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set twin [twin_of $cell]
  if {$twin eq ""} {
    puts "last_fix: slew at $pin_name: [get_property $cell ref_name] has no twin"
    continue
  }
  set master [get_property $cell ref_name]
  set count_before [sta::max_slew_violation_count]
  replace_cell $cell $twin
  set after [slew_misses]
  set still [lsearch -index 0 -inline -exact $after $pin_name]
  set slack_after [expr {$still eq "" ? "met" : [lindex $still 1]}]
  if {($still eq "" || [lindex $still 1] > $slack) && [llength $after] <= $count_before \
        && [sta::worst_slack -min] >= $hold_floor && [sta::worst_slack -max] >= $setup_floor} {
    lappend swaps [get_full_name $cell] $master $twin
    puts "last_fix: [get_full_name $cell] to $twin: slew at $pin_name $slack ps -> $slack_after"
  } else {
    replace_cell $cell $master
    puts "last_fix: [get_full_name $cell] to $twin taken back: slew at $pin_name $slack ps -> $slack_after"
  }
}
fix_report "slew"

puts "last_fix: [expr {[llength $swaps] / 3}] cells swapped"
foreach {name master twin} $swaps {
  puts "last_fix: swapped $name $master -> $twin"
}
if {[sta::worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0} {
  puts "last_fix: misses left; sign-off judges them"
}
write_db $::env(FIX_DATABASE)
