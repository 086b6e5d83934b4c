# -----------------------------------------------------------------------------
# rme_top.swap.tcl : SLVT clock-buffer swap for the top's last hold misses
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# An SLVT cell has the LVT twin's footprint and pins, so a swap needs no
# new wire.
read_db $::env(SWAP_SOURCE)
source $::env(PROJECT_DIR)/flow/libraries.tcl
cell_choice
set db [ord::get_db]

# Timing on the extracted wires of the source, read once for each corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(PROJECT_DIR)/flow/rme_top.limits.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(SWAP_SPEF)
}

proc swap_report {tag} {
  puts [format "rme_top.swap: %s: setup %.2f ps, hold %.2f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
swap_report "source"

# =============================================================================
# Candidates
# =============================================================================

proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach term [$from getMTerms] {
    set twin [$to findMTerm [$term getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_boxes {}
    foreach pin [$twin getMPins] {
      foreach box [$pin getGeometry] {
        lappend twin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $twin_boxes]} {
      return 0
    }
  }
  return 1
}

proc worst_hold_at {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Cells of a clock path, from a clock pin up to the root
proc clock_cells {clock_pin} {
  set cells {}
  set pin $clock_pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set pin [get_pins -quiet [exact [get_full_name $cell]/CLK]]
    if {$pin eq ""} {
      set pin [get_pins -quiet [exact [get_full_name $cell]/A]]
    }
    if {$pin eq ""} {
      break
    }
  }
  return $cells
}

# Hold endpoints under the margin on the top's own flip-flops. The clock of
# the capturing flop is moved earlier by swapping the cells of its clock
# path below the point shared with the launching flop's clock for their
# SLVT twins, from the leaf up, until the endpoint reaches the margin. A
# swap stands only where the endpoint gains, the design's worst hold does
# not fall, and the worst setup stays above its margin or where it was.
# Every route of the top after a repair moved the wires that the repair
# had timed (top runs 9 to 11), and a swap changes no wire.
set hold_margin  5.0
set setup_margin 15.0

# The paths are read into names first, since every later search frees them.
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    lappend candidates [list [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_cells -of_objects $start]]]
  }
}
puts "rme_top.swap: [llength $candidates] hold endpoints under $hold_margin ps"

set swapped 0
foreach candidate $candidates {
  lassign $candidate endpoint_name launch_name
  set endpoint [get_pins [exact $endpoint_name]]
  set capture  [get_cells -of_objects $endpoint]
  set capture_clock [get_pins -quiet [exact [get_full_name $capture]/CLK]]
  set launch_clock  [get_pins -quiet [exact $launch_name/CLK]]
  if {$capture_clock eq "" || $launch_clock eq ""} {
    continue
  }
  set shared [clock_cells $launch_clock]
  foreach name [clock_cells $capture_clock] {
    if {[worst_hold_at $endpoint] >= $hold_margin || [lsearch -exact $shared $name] >= 0} {
      break
    }
    set cell   [get_cells [exact $name]]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    set to [$db findMaster $twin_name]
    if {$to eq "NULL" || ![same_footprint [$db findMaster $master] $to]} {
      continue
    }

    set hold_before  [worst_hold_at $endpoint]
    set design_hold  [sta::worst_slack -min]
    set design_setup [sta::worst_slack -max]
    replace_cell $cell $twin_name
    set hold_after [worst_hold_at $endpoint]
    set kept [expr {$hold_after > $hold_before && [sta::worst_slack -min] >= $design_hold - 0.001 \
                    && [sta::worst_slack -max] >= min($design_setup, $setup_margin)}]
    puts [format "rme_top.swap: %s %s -> %s: hold at %s %.2f -> %.2f ps, design hold %.2f -> %.2f ps, setup %.2f -> %.2f ps, %s" \
      $name $master $twin_name $endpoint_name $hold_before $hold_after $design_hold [sta::worst_slack -min] \
      $design_setup [sta::worst_slack -max] [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
      incr swapped
    } else {
      replace_cell $cell $master
    }
  }
}
puts "rme_top.swap: $swapped clock cells swapped to SLVT"
swap_report "swapped"

# =============================================================================
# Result
# =============================================================================

report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -format end -group_path_count 5
write_db $build/5_3_eco.odb
