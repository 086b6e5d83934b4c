name,figure,value
rme_cluster,bench_cycles,5788
rme_cluster,bench_report_latency_cycles,7
rme_cluster,bench_report_per_kcycle,279
rme_cluster,bench_scan_bytes_per_kcycle,2005
rme_cluster,bench_virus_end_ns,6213.55
rme_cluster,bench_virus_start_ns,3935.99
rme_cluster,cell_area_um2,7337.53
rme_cluster,core_area_um2,23514.6
rme_cluster,die_area_um2,23514.6
rme_cluster,excepted_endpoints,0
rme_cluster,exceptions,4
rme_cluster,hold_slack_ns,0.003913
rme_cluster,period_ns,1.111
rme_cluster,power_mw,60.4241
rme_cluster,setup_slack_ns,0.005343
rme_cluster,synth_cells,45548
rme_cluster,timed_endpoints,32022
rme_cluster,wire_length_um,359170
rme_top,bench_cycles,14441
rme_top,bench_fill_access_core_cycles,1346
rme_top,bench_fill_bytes_lost,1776
rme_top,bench_fill_bytes_per_kcycle,7848
rme_top,bench_fill_longest_stall_cycles,34
rme_top,bench_report_latency_cycles,12
rme_top,bench_report_per_kcycle,1000
rme_top,bench_scan_bytes_per_kcycle,7992
rme_top,bench_scan_bytes_per_kcycle_burst,7760
rme_top,bench_scan_bytes_per_kcycle_heavy,2780
rme_top,bench_scan_bytes_per_kcycle_no_reports,7997
rme_top,bench_scan_bytes_per_kcycle_reports_16,8009
rme_top,bench_scan_bytes_per_kcycle_reports_32,7995
rme_top,bench_virus_end_ns,11192.8
rme_top,bench_virus_start_ns,8915.22
rme_top,cell_area_um2,7389.64
rme_top,core_area_um2,120723
rme_top,die_area_um2,120723
rme_top,excepted_endpoints,2364
rme_top,exceptions,16
rme_top,hold_slack_ns,0.001655
rme_top,max_delays_ns,1
rme_top,period_ns,1.111
rme_top,power_mw,272.405
rme_top,setup_slack_ns,0.0165
rme_top,synth_cells,35954
rme_top,timed_endpoints,42235
rme_top,wire_length_um,499748
