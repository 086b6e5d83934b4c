# -----------------------------------------------------------------------------
# detail_route.tcl : detailed route on the global route's guides
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/5_1_global_route.odb
file mkdir $build/reports

set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M2-$::env(ROUTING_TOP)
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

write_db $build/5_2_route.odb
