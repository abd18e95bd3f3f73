name,figure,value
rcn_slice,cell_area_um2,5037.35
rcn_slice,core_area_um2,12935.1
rcn_slice,die_area_um2,13448.5
rcn_slice,excepted_endpoints,0
rcn_slice,exceptions,2
rcn_slice,hold_slack_ns,0.007954
rcn_slice,period_ns,1
rcn_slice,setup_slack_ns,0.042078
rcn_slice,synth_cells,34631
rcn_slice,timed_endpoints,19742
rcn_slice,wire_length_um,241634
