# -----------------------------------------------------------------------------
# rme_top.eco.tcl : feed, timing and slew fixes on the routed top
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

file mkdir $build/reports

proc eco_report {tag} {
  puts [format "rme_top.eco: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}

# Timing on the SPEF of a routed database, read once for each corner
proc read_routed {spef} {
  cell_choice
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
}

# =============================================================================
# Extraction, and the check of the result
# =============================================================================

# A database written after extraction loses the router's patches, so the
# routed wires are extracted in a session of their own (ECO_STEP extract),
# and the repair session reads them back. ECO_STEP check extracts the
# rerouted result for the stages after it and reports on it.
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build/5_2_route.odb
  source $::env(PROJECT_DIR)/flow/libraries.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco_routed.spef
  exit
}

if {$::env(ECO_STEP) eq "check"} {
  read_db $build/5_3_eco.odb
  source $::env(PROJECT_DIR)/flow/libraries.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco_check.spef
  read_routed $build/5_3_eco_check.spef
  eco_report "rerouted"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  exit
}

read_db $build/5_2_route.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/top_clock.tcl
set block [ord::get_db_block]

# A session that reads a database has no global route loaded, and an
# incremental route opened on it routes the changed nets on an empty grid
# and stops with GRT-0703 on a buffer whose pins lie in two gcells (top run
# 14). The estimate on global route wires loads the routes from the
# database's guides first; the extracted wires then replace its figures.
cell_choice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M4-$::env(ROUTING_TOP)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
estimate_parasitics -global_routing
read_routed $build/5_3_eco_routed.spef

# Nets that the repair changes are estimated from placement; every other
# net keeps its extracted wires, and only the changed nets are routed
# again, around the others.
est::set_parasitics_src placement
global_route -start_incremental

eco_report "routed"

# Cells ahead of the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# =============================================================================
# Partition feeds
# =============================================================================

# The feeds are evened out on the first global route's wires. A feed that
# the routed wires still bring later than the median of the four by more
# than half of its first pad loses that pad, the one on the clk port's net
# beside the port, and the clock trim evens the feeds out after the round.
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
set arrivals {}
foreach name $partitions {
  lappend arrivals [feed_arrival $name]
}
set sorted [lsort -real $arrivals]
set median [expr {([lindex $sorted 1] + [lindex $sorted 2]) / 2.0}]
set late_pads {}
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
    lappend late_pads $first_pad
  }
}
foreach pad $late_pads {
  remove_buffers $pad
}
eco_report "feeds"

# =============================================================================
# Clock leaves
# =============================================================================

# The tree stage evens the leaves out on placement wires, and routed they
# spread again: top run 15's flat skew read 135.1 ps derated at SS against
# 100 ps. With ECO_CLOCK_LEAVES 1 they are evened out once more on the
# extracted wires, ahead of the repair, which then times the new tree on
# placement estimates for the changed clock nets (the flow leaves it at 0).
if {$::env(ECO_CLOCK_LEAVES)} {
  even_leaves $block 1.0 clkbal_eco
  eco_report "clock leaves"
}

# =============================================================================
# Slew, setup and hold
# =============================================================================

# The slew limit stands on every pin (the top's constraints), so that the
# nets into the partitions are repaired too. repair_design estimates each net
# that it works on from its placement, under which the long scan-enable
# nets of the context store's clock gates (one driver, 33 gates across the
# store) stay below the limit while their routed wires are over it (top run
# 10, and again after the second ECO round). Every net of eight loads or
# more, none of them a partition or an SRAM, with a load over 305 ps on its
# routed wires after repair_design gets a buffer for its farther half of
# loads, placed at their centre.
proc slew_pins {} {
  with_output_to_variable text {report_check_types -max_slew -violators -verbose}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+) } $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# repair_design leaves the nets that case analysis holds constant alone,
# and test_mode and test_se are held in both modes, so the holds are taken
# off for the slew repair and set again after it. A trial that kept them
# left test_mode at 640 ps on the north partitions' pins, behind a buffer
# beside its port too.
set held_ports [get_ports {test_mode test_se}]
unset_case_analysis $held_ports
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 $held_ports
eco_report "slew repair"

# An input port's own net, should one stay over the limit, gets a buffer
# beside the port for all its loads, and repair_design then sees a cell's
# net.
set port_buffers 0
foreach pin [slew_pins] {
  set net [get_nets -of_objects [get_pins $pin]]
  set db_net [sta::sta_to_db_net $net]
  set bterms [$db_net getBTerms]
  if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
    continue
  }
  set box [[lindex $bterms 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads \
    -location [list $px $py] -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  puts [format "rme_top.eco: port %s: a buffer at (%.2f, %.2f) for its %d loads" \
    [get_full_name $net] $px $py [llength $loads]]
  incr port_buffers
}
if {$port_buffers > 0} {
  unset_case_analysis $held_ports
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 $held_ports
  eco_report "slew repair behind the port buffers"
}

set_max_transition 305 [current_design]
set split_nets [dict create]
foreach pin [slew_pins] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set split_nets [get_full_name $net] 1
}
set split 0
foreach name [dict keys $split_nets] {
  set net [get_nets $name]
  set driver ""
  set loads {}
  set block_load 0
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $pin $iterm]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
  }
  if {$driver eq "" || $block_load || [llength $loads] < 8} {
    puts "rme_top.eco: slew on $name left to the repair ([llength $loads] loads, [expr {$block_load ? {a partition or SRAM among them} : {no partition or SRAM}}])"
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set by_distance {}
  foreach load $loads {
    lassign $load pin iterm
    lassign [$iterm getAvgXY] - x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
  }
  set by_distance [lsort -real -index 0 $by_distance]
  set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
  set sx 0
  set sy 0
  set far_pins {}
  foreach entry $far {
    lassign $entry - pin x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend far_pins $pin
  }
  set dbu [$block getDbUnitsPerMicron]
  set cx [expr {double($sx) / [llength $far] / $dbu}]
  set cy [expr {double($sy) / [llength $far] / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $far_pins \
    -location [list $cx $cy] -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts [format "rme_top.eco: %s: %d of %d loads behind eco_slew_%d at (%.2f, %.2f)" \
    $name [llength $far] [llength $loads] $split $cx $cy]
  incr split
}
puts "rme_top.eco: [llength [slew_pins]] pins over 305 ps after the splits"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_report "slew splits"

# The flow's extraction read the same slew and setup as sign-off on top
# run 9, and hold 3.7 ps lower. The margins are for the rerouted nets and
# the cells that move.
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

# The changed nets get new guides around the routed ones, every other net
# keeps the guides of the first route, and every wire is then taken off and
# the level is routed again in detail along those guides. A detailed route
# that kept the wires of the unchanged nets (10,547 nets rerouted around
# 625 changed cells on top run 14b) left 29,406 violations after its first
# pass, more than a full route's first pass (about 24,000 on this top), and
# 3,463 after its second; and a full route with new global routes moved
# every wire that the repair was computed on (setup +10.5 to -68.3 ps, 152
# slew misses). Along the kept guides the unchanged nets take the tracks
# that they had. A round that changes no cell keeps the routed database.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

set changed $moving
foreach name [dict keys $cells_before] {
  lassign [dict get $cells_before $name] master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed $name
  } elseif {[lsearch -exact $changed $name] < 0
            && ([lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y)} {
    lappend changed $name
  }
}
puts "rme_top.eco: [llength $changed] cells added, removed, resized or moved"

if {[llength $changed] > 0} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "rme_top.eco: $count nets lose their wires and are routed again along their guides"
  set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M2-$::env(ROUTING_TOP)
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}
write_db $build/5_3_eco.odb
