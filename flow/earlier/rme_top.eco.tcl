# -----------------------------------------------------------------------------
# rme_top.eco.tcl : feed, timing and slew fixes on the routed top
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/5_2_route.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# =============================================================================
# Extraction
# =============================================================================

# A database written after extraction loses the router's patches, so the
# routed wires are extracted in a session of their own (ECO_STEP extract),
# and the repair session reads them back.
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco_routed.spef
  exit
}

cell_choice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef

# Nets that the repair changes are estimated from placement; every other
# net keeps its extracted wires. The global router starts from the routed
# database's guides, so that only the nets that change are routed again.
est::set_parasitics_src placement
set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M4-$::env(ROUTING_TOP)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

proc eco_report {tag} {
  puts [format "rme_top.eco: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}
eco_report "routed"

# Cells ahead of the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# =============================================================================
# Partition feeds
# =============================================================================

# The feeds were padded on placement wires at the tree stage. Routed, the
# feed of u_cluster_2 reached its pin 34 ps after the other three in top
# run 9: the global route took one leg of its climb off the spine's west
# edge, where the dispatcher's and the context store's wires fill M5 and
# M7, and across the report queue SRAM (142 um for a 75 um leg). A feed
# later than the median of the four by more than half of its first pad
# loses that pad, the one on the clk port's net beside the port.
proc feed_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend partitions [$inst getName]
  }
}
set port_net [[$block findBTerm clk] getNet]
set removed_pads 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  foreach name $partitions {
    lappend arrivals [feed_arrival $name]
  }
  set sorted [lsort -real $arrivals]
  set median [expr {([lindex $sorted 1] + [lindex $sorted 2]) / 2.0}]
  set changed 0
  foreach name $partitions arrival $arrivals {
    puts [format "rme_top.eco: %s/clk at %.1f ps, median %.1f ps" $name $arrival $median]
    set first_pad ""
    foreach iterm [$port_net getITerms] {
      if {[string match clkfeed_${name}_pad_* [[$iterm getInst] getName]]} {
        set first_pad [[$iterm getInst] getName]
      }
    }
    if {$first_pad eq ""} {
      continue
    }
    set pad_delay [expr {[get_property [get_pins $first_pad/Y] arrival_max_rise] -
                         [get_property [get_pins $first_pad/A] arrival_max_rise]}]
    if {$arrival - $median > 0.5 * $pad_delay} {
      puts [format "rme_top.eco: %s removed from the feed of %s (%.1f ps)" $first_pad $name $pad_delay]
      remove_buffers $first_pad
      incr removed_pads
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
eco_report "feeds"

# =============================================================================
# Slew, setup and hold
# =============================================================================

# The flow's extraction read the same slew and setup as sign-off on top
# run 9, and hold 3.7 ps lower. The margins are for the rerouted nets and
# the cells that move.
repair_design -slew_margin 15 -cap_margin 10
eco_report "slew repair"
repair_timing -setup -setup_margin 10 -repair_tns 100
eco_report "setup repair"

# Flat timing read hold into the partitions' inputs 13 ps lower at FF than
# the top did on the partitions' views (top run 9): the flat analysis puts
# the 5% late derate on the partition's own clock path, which a view's hold
# time does not carry. The hold repair reads those hold times 10% longer.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
set partition_cells [get_cells $partitions]
unset_dont_use $delay_cells
set_timing_derate -cell_check -early 1.10 $partition_cells
repair_timing -hold -hold_margin 5
set_timing_derate -cell_check -early 1.00 $partition_cells
set_dont_use $delay_cells
eco_report "hold repair"

# =============================================================================
# Placement
# =============================================================================

# Cells that kept their master stay in place; new and resized cells take a
# free site on each side, which kept the neighbours' pins reachable in the
# partition's ECO routes.
set moving {}
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend moving $name
    incr new_cells
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend moving $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set by_master [dict create]
foreach name $moving {
  dict incr by_master [[[$block findInst $name] getMaster] getName]
}
puts "rme_top.eco: $new_cells new cells, [expr {[llength $moving] - $new_cells}] resized; by master: $by_master"
if {[llength $moving] > 0} {
  set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report "placed"

# =============================================================================
# Route
# =============================================================================

# The incremental global route gives the changed nets new guides, and the
# detailed route then starts from no wire at all. With the other wires kept
# (7,727 nets rerouted around 447 new cells), the route stopped three times
# with DRT-1231 on scan pins that had kept their wires, the last time in
# its third pass; the full route of the same placement had never stopped.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt
set wires 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "rme_top.eco: wires taken off all $wires routed nets"
set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M2-$::env(ROUTING_TOP)
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
write_db $build/5_3_eco.odb
