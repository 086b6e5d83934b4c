# -----------------------------------------------------------------------------
# place.tcl : port buffers, repair and detailed placement
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_1_global.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
file mkdir $build/reports

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement

# repair_design leaves alone a net that case analysis holds constant, so the
# test inputs are freed for it. Scan enable reaches every flop and would
# otherwise stay one unbuffered net.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {test_mode test_se}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode test_se}]

# SLVT is kept for the setup repair of the paths that LVT cannot close.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -skip_vt_swap -repair_tns 100
unset_dont_use $slvt
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100

# =============================================================================
# Detailed placement
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_place_electrical.rpt
report_cell_usage -file $build/reports/4_place_cells.rpt

write_db $build/4_place.odb
