# -----------------------------------------------------------------------------
# rme_top.fix.tcl : last slew, setup and hold fixes on the routed top
# -----------------------------------------------------------------------------
#
# Runs on the database of the top's ECO rounds (rme_top.eco.tcl), in four
# sessions chosen by ECO_STEP:
#   extract    extracts the routed wires and writes them as SPEF
#   repair     reads them back for each corner, repairs, legalizes the new
#              and resized cells and routes the nets that changed, with the
#              wires of every other net kept; exits with code 3 when the
#              router stops for want of an access point (DRT-1231)
#   fullroute  takes every wire off the repaired placement and routes the
#              top again from its guides, after such a stop
#   check      extracts the result and reports slack and slew on it
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set step     $::env(ECO_STEP)
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

proc take_all_wires {block} {
  set wires 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  return $wires
}

proc route {build} {
  set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M2-$::env(ROUTING_TOP)
  detailed_route -output_drc $build/reports/5_3_fix_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}

proc fix_report {tag} {
  puts [format "rme_top.fix: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}

# Timing on the SPEF of a routed database, read once for each corner: read
# once for both, the fast corner's hold on the routed top of the second ECO
# round came out 0.05 ps off.
proc read_routed {build spef} {
  cell_choice
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(PROJECT_DIR)/flow/rme_top.limits.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
}

# =============================================================================
# Extraction, and the check of the result
# =============================================================================

if {$step eq "extract"} {
  read_db $::env(FIX_SOURCE)
  source $::env(PROJECT_DIR)/flow/libraries.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_fix_routed.spef
  exit
}

if {$step eq "check"} {
  read_db $build/5_3_eco.odb
  source $::env(PROJECT_DIR)/flow/libraries.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_fix_check.spef
  read_routed $build $build/5_3_fix_check.spef
  fix_report "routed result"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  exit
}

# =============================================================================
# Full route after a stop of the route with kept wires
# =============================================================================

if {$step eq "fullroute"} {
  read_db $build/5_3_fix_placed.odb
  set block [ord::get_db_block]
  puts "rme_top.fix: wires taken off all [take_all_wires $block] routed nets"
  route $build
  write_db $build/5_3_eco.odb
  exit
}

# =============================================================================
# Repair
# =============================================================================

read_db $::env(FIX_SOURCE)
source $::env(PROJECT_DIR)/flow/libraries.tcl
set block [ord::get_db_block]
read_routed $build $build/5_3_fix_routed.spef

# Nets that the repair changes are estimated from placement; every other
# net keeps its extracted wires. The global router starts from the routed
# database's guides, so that only the nets that change are routed again.
est::set_parasitics_src placement
set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M4-$::env(ROUTING_TOP)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
fix_report "routed"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Hold endpoints under the margin on the routed wires, followed through the
# repair
set hold_margin 5.0
set hold_watch {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
  lappend hold_watch [get_full_name [get_property $path endpoint]]
}
puts "rme_top.fix: [llength $hold_watch] hold endpoints under $hold_margin ps on the routed wires"

# =============================================================================
# Slew
# =============================================================================

# The slew limit stands on every pin (rme_top.limits.sdc), so that the nets
# into the partitions are repaired too. repair_design estimates each net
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
fix_report "slew repair"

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
    -location [list $px $py] -buffer_name fix_port_$port_buffers -net_name fix_port_net_$port_buffers
  puts [format "rme_top.fix: port %s: a buffer at (%.2f, %.2f) for its %d loads" \
    [get_full_name $net] $px $py [llength $loads]]
  incr port_buffers
}
if {$port_buffers > 0} {
  unset_case_analysis $held_ports
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 $held_ports
  fix_report "slew repair behind the port buffers"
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
    puts "rme_top.fix: slew on $name left to the repair ([llength $loads] loads, [expr {$block_load ? {a partition or SRAM among them} : {no partition or SRAM}}])"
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
    -location [list $cx $cy] -buffer_name fix_slew_$split -net_name fix_slew_net_$split
  puts [format "rme_top.fix: %s: %d of %d loads behind fix_slew_%d at (%.2f, %.2f)" \
    $name [llength $far] [llength $loads] $split $cx $cy]
  incr split
}
puts "rme_top.fix: [llength [slew_pins]] pins over 305 ps after the splits"
read_sdc $::env(PROJECT_DIR)/flow/rme_top.limits.sdc
fix_report "slew splits"

# =============================================================================
# Setup and hold
# =============================================================================

# Only the changed nets are routed again, so the margins are for their new
# wires: the second ECO round, which routed the whole top again, moved setup
# by 24 ps on the dispatcher's long nets.
repair_timing -setup -setup_margin 15 -repair_tns 100
fix_report "setup repair"

# As in the ECO rounds, the partitions' hold times are read 10% longer.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend partitions [$inst getName]
  }
}
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
set partition_cells [get_cells $partitions]
unset_dont_use $delay_cells
set_timing_derate -cell_check -early 1.10 $partition_cells
repair_timing -hold -hold_margin $hold_margin
set_timing_derate -cell_check -early 1.00 $partition_cells
set_dont_use $delay_cells
fix_report "hold repair"
foreach pin $hold_watch {
  puts [format "rme_top.fix: hold at %s: %.1f ps" $pin [get_property [get_pins $pin] slack_min]]
}

# =============================================================================
# Placement
# =============================================================================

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
puts "rme_top.fix: $new_cells new cells, [expr {[llength $moving] - $new_cells}] resized; by master: $by_master"
if {[llength $moving] > 0} {
  set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
fix_report "placed"
foreach pin $hold_watch {
  puts [format "rme_top.fix: hold at %s: %.1f ps" $pin [get_property [get_pins $pin] slack_min]]
}

# =============================================================================
# Route
# =============================================================================

# The incremental global route gives the changed nets new guides and takes
# their wires off. The nets of every cell that was added, resized or moved
# lose their wires too; all others keep theirs.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_3_fix_congestion.rpt
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  odb::dbWire_destroy [$net getWire]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "rme_top.fix: [dict size $changed] more nets lost their wires; $unrouted nets to route"
write_db $build/5_3_fix_placed.odb

# A route that kept the other wires stopped with DRT-1231 in its first pass
# in four trials of the ECO rounds, on pins that full routes always reached.
# It is tried first, since it keeps the slack that the repair read; the make
# recipe runs the full route (fullroute) after such a stop.
if {[catch {route $build} err]} {
  puts "rme_top.fix: the route with the other wires kept stopped: $err"
  if {[string match "*DRT-1231*" $err]} {
    exit 3
  }
  exit 1
}
write_db $build/5_3_eco.odb
