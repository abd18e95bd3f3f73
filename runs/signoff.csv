name,figure,value
rcn_slice,bench_idle_from_ns,117
rcn_slice,bench_idle_to_ns,2117
rcn_slice,bench_latency_cycles,13
rcn_slice,bench_upstream_flits_per_kcycle,1000
rcn_slice,bench_workload_from_ns,411
rcn_slice,bench_workload_to_ns,2411
rcn_slice,cell_area_um2,5040.58
rcn_slice,core_area_um2,12935.1
rcn_slice,die_area_um2,13448.5
rcn_slice,excepted_endpoints,0
rcn_slice,exceptions,2
rcn_slice,hold_slack_ns,0.006389
rcn_slice,period_ns,1
rcn_slice,power_mw,82.0515
rcn_slice,setup_slack_ns,0.006147
rcn_slice,synth_cells,34747
rcn_slice,timed_endpoints,19742
rcn_slice,wire_length_um,232914
