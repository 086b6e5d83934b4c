# -----------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints of a level for hand-off
# -----------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set config $::env(HANDOFF_CONFIG)
set mode   $::env(HANDOFF_MODE)
set_thread_count $::env(FLOW_THREADS)

read_db $build/6_final.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_spef $build/6_final.spef

# The files that the sign-off configuration names for the mode are read in
# its order, on the routed level with the tree built, as sign-off reads
# them. The written file holds every port budget against the reference pin
# that the slow corner picks, and needs no procedure of the sign-off command.
set ::clock_tree_built 1
foreach sdc [exec python3 $::env(PROJECT_DIR)/flow/signoff_config.py $config sdc $mode] {
  puts "handoff_sdc: reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
