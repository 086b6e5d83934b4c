# -----------------------------------------------------------------------------
# final.tcl : fill, final database, netlist, parasitics and reports
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/5_3_eco.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# =============================================================================
# Fill
# =============================================================================

# Decap first, then plain fillers for what is left, in both threshold
# flavors, since a gap beside an SLVT cell takes an SLVT filler.
set fill_cells {}
foreach vt {L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Database and netlist
# =============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def

write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/6_final.v

# =============================================================================
# Parasitics and timing
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Timing right after the extraction leaves the wires out, so the reports
# read them back from the SPEF, once for each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}
write_sdc $build/6_final.sdc

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt
