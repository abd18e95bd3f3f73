run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit,note
rcn_slice_route,rcn_slice,8_grt,21.7,0,6.0,0,,5037.3,9ce25d3,global route of the rebuilt slice on estimated wires
rcn_slice_route,rcn_slice,final,32.6,0,7.4,,0,5037.3,9ce25d3,detailed route and fill on extracted wires; router markers
signoff_slice_layout,rcn_slice,signoff layout and timing,42.1,0,8.0,,,5037.3,5ee60f9,PARTIAL; all ten checks run passed; drc not run and no router marker
signoff_slice_whole_1,rcn_slice,signoff whole,42.1,0,8.0,,0,5037.3,5ee60f9,FAIL; bench does not build (rcn_runs_pkg) so bench coverage mutants gatesim power ir fail; no record row
signoff_slice_whole_2,rcn_slice,signoff whole,42.1,0,8.0,,0,5037.3,ac23c7b,FAIL; same bench failure; figures recorded in runs/signoff.csv
