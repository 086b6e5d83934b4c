# -----------------------------------------------------------------------------
# abstract.tcl : LEF and one corner's Liberty view of a level
# -----------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(FLOW_CORNERS)
set source $::env(ABSTRACT_SOURCE)
set_thread_count $::env(FLOW_THREADS)

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $build/$source.odb
cell_choice

# The view is written from the clocks alone. The port delays of the level's
# own constraints would be folded into its arcs (an output held at 750 ps
# came out as a clock-to-output of -750 ps), and a driving cell would be
# counted into every arc. Derates are left to the user of the view, which
# applies its own to the view's delays.
create_clock -name clk -period 1111 [get_ports clk]
if {[llength [get_ports -quiet pclk]] > 0} {
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_groups -asynchronous -group clk -group pclk
}
set_case_analysis 0 [get_ports {test_mode test_se}]

# A routed source gives its extracted wires. Once the tree is built, the
# arcs hold its latency.
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
} elseif {$source eq "5_2_route"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/abstract_$corner.spef
  read_spef $build/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$source ne "4_place"} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
