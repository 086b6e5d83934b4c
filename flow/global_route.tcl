# -----------------------------------------------------------------------------
# global_route.tcl : global route of the placed design, for congestion
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_place.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_sdc $::env(SDC_FILE)
file mkdir $build/reports

# The floorplan set the routing layers of the level. M2 and M3 keep half
# their tracks for pin access under the cells.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15

global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build/5_1_global_route.odb
