# -----------------------------------------------------------------------------
# global_route.tcl : global route and repair with routed wires
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_cts.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
file mkdir $build/reports

# =============================================================================
# Global route
# =============================================================================

# The floorplan set the routing layers of the level. M2 and M3 keep half
# their tracks for pin access under the cells.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
if {[info exists ::env(ROUTING_TOP)] && $::env(ROUTING_TOP) eq "M7"} {
  set_global_routing_layer_adjustment M7 0.15
}

# ALLOW_CONGESTION lets a trial's global route end with overflow, so that
# the congestion can be read; no stage of the flow sets it.
set congestion {}
if {[info exists ::env(ALLOW_CONGESTION)]} {
  set congestion -allow_congestion
}
# RESISTANCE_AWARE makes layer assignment weigh each layer's resistance.
# No level sets it: on the top it lifted the dispatcher's long nets to M6
# and M7 and straightened the feed of u_cluster_2 (top run 14b), but the
# incremental routes that end the repairs then ran out of room in the
# spine (GRT-0116 in top runs 14b to 14d), and a full route in their place
# undid the repair (setup from 0 to -181.5 ps, top run 14d).
set route_options $congestion
if {[info exists ::env(RESISTANCE_AWARE)]} {
  lappend route_options -resistance_aware
}
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose {*}$route_options

# The top evens out its partition feeds on the first route's wires, and
# routes again where a pad came out.
if {[info exists ::env(TOP_CLOCK)]} {
  source $::env(PROJECT_DIR)/flow/clock_balance.tcl
  source $::env(PROJECT_DIR)/flow/top_clock.tcl
  if {[top_feeds_after_global_route [ord::get_db_block]] > 0} {
    global_route -congestion_report_file $build/reports/5_1_congestion.rpt {*}$route_options
  }
}

estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -skip_vt_swap -repair_tns 100
unset_dont_use $slvt
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100
# Hold repair may use the HB delay cells, as at the clock tree.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
set hold_limit {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set hold_limit [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
# With a cap, repair stops with RSZ-0060 once it is reached, and the hold
# cells placed until then are kept.
# The top keeps setup while it repairs hold (HOLD_KEEP_SETUP): there,
# three HB4 cells landed on the dispatcher's path into a context-store
# SRAM's write data, which has short paths too, and took it from met to
# -153 ps (top run 5).
set hold_setup -allow_setup_violations
if {[info exists ::env(HOLD_KEEP_SETUP)]} {
  set hold_setup {}
}
if {[catch {repair_timing -hold -hold_margin 5 {*}$hold_setup {*}$hold_limit} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "global_route: hold repair stopped at its cap: $message"
}
set_dont_use $delay_cells

# Hold cells and setup moves leave weak drivers on long nets behind: top
# run 7 left this stage with 188 slew misses, the worst on a flop 91 um
# from its inverter.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt {*}$congestion

# The top evens out its clock leaves and partition feeds once more, on the
# wires of the route that ended the repair (top_clock.tcl): in top run 8
# that route took a context-store leaf net, whose first global route had
# read 52 ps of slew at its sinks, onto 132 um of M3, and it came out at
# 229 ps routed.
if {[info exists ::env(TOP_CLOCK)]} {
  global_route -start_incremental
  top_clock_after_global_route [ord::get_db_block]
  global_connect
  global_route -end_incremental {*}$congestion
}

# The incremental route that ends the repair moves wires that the hold
# repair was computed on: in top run 8 hold read +5.0 ps after the repair
# and -64.0 ps once the route had ended. Up to two more rounds repair hold
# on the new wires while any endpoint misses it.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  set hold [sta::worst_slack -min]
  puts [format "global_route: hold %.1f ps before round %d" $hold [expr {$round + 1}]]
  if {$hold >= 0.0} {
    break
  }
  global_route -start_incremental
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin 5 {*}$hold_setup {*}$hold_limit} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "global_route: hold repair stopped at its cap: $message"
  }
  set_dont_use $delay_cells
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  global_connect
  global_route -end_incremental {*}$congestion
}

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
puts "global_route: after repair"
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build/reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_electrical.rpt

write_db $build/5_1_global_route.odb
