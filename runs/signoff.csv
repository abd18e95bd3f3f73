name,figure,value
rcn_node,bench_egress_fill_flits_kept,131
rcn_node,bench_egress_fill_flits_taken,137
rcn_node,bench_egress_fill_stop_cycles,182
rcn_node,bench_idle_from_ns,117
rcn_node,bench_idle_to_ns,2117
rcn_node,bench_latency_cycles,13
rcn_node,bench_upstream_flits_per_kcycle,1000
rcn_node,bench_workload_from_ns,411
rcn_node,bench_workload_to_ns,2411
rcn_node,cell_area_um2,10870.9
rcn_node,core_area_um2,30882.4
rcn_node,die_area_um2,90120.5
rcn_node,excepted_endpoints,0
rcn_node,exceptions,2
rcn_node,hold_slack_ns,0.007347
rcn_node,period_ns,1
rcn_node,power_mw,424.82
rcn_node,setup_slack_ns,0.023435
rcn_node,synth_cells,42927
rcn_node,timed_endpoints,70670
rcn_node,wire_length_um,1.2677e+06
rcn_slice,bench_egress_fill_flits_kept,131
rcn_slice,bench_egress_fill_flits_taken,137
rcn_slice,bench_egress_fill_stop_cycles,182
rcn_slice,bench_idle_from_ns,117
rcn_slice,bench_idle_to_ns,2117
rcn_slice,bench_latency_cycles,13
rcn_slice,bench_upstream_flits_per_kcycle,1000
rcn_slice,bench_workload_from_ns,411
rcn_slice,bench_workload_to_ns,2411
rcn_slice,cell_area_um2,5112.48
rcn_slice,core_area_um2,12933
rcn_slice,die_area_um2,13212.2
rcn_slice,excepted_endpoints,0
rcn_slice,exceptions,2
rcn_slice,hold_slack_ns,0.007717
rcn_slice,period_ns,1
rcn_slice,power_mw,81.9478
rcn_slice,setup_slack_ns,0.020912
rcn_slice,synth_cells,34750
rcn_slice,timed_endpoints,19742
rcn_slice,wire_length_um,223341
