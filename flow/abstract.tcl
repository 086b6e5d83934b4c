# -----------------------------------------------------------------------------
# abstract.tcl : partition LEF and one corner's Liberty view
# -----------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set corner $::env(FLOW_CORNERS)
set_thread_count $::env(FLOW_THREADS)

read_db $build/$::env(ABSTRACT_SOURCE).odb
source $::env(PROJECT_DIR)/flow/libraries.tcl

# The view is written from the clock alone. The port delays of the
# partition's own constraints would be folded into its arcs (an output held
# at 750 ps came out as a clock-to-output of -750 ps), and a driving cell
# would be counted into every arc. Derates are left to the top, which applies
# its own to the view's delays.
create_clock -name clk -period 1111 [get_ports clk]
set_case_analysis 0 [get_ports {test_mode test_se}]

estimate_parasitics -placement

write_timing_model -library_name rme_cluster_$corner -cell_name rme_cluster \
  $build/rme_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/rme_cluster.lef
}
