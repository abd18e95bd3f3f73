run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit,note
rcn_slice_route,rcn_slice,8_grt,21.7,0,6.0,0,,5037.3,9ce25d3,M5 straps at 5.4 um; flow timing on global routes
rcn_slice_route,rcn_slice,final,32.6,0,7.4,,0,5037.3,9ce25d3,M5 straps at 5.4 um; flow timing on extracted wires; router markers
signoff_slice_layout,rcn_slice,signoff layout and timing,42.1,0,8.0,,,5037.3,5ee60f9,PARTIAL; all ten checks passed; drc not run
signoff_slice_whole_1,rcn_slice,signoff,42.1,0,8.0,,0,5037.3,5ee60f9,FAIL; bench does not build (rcn_runs_pkg missing from the design file list); no record row
signoff_slice_whole_2,rcn_slice,signoff,42.1,0,8.0,,0,5037.3,ac23c7b,FAIL; same bench build failure; figures recorded
signoff_slice_whole_3,rcn_slice,signoff,42.1,0,8.0,,0,5037.3,23a9e59,FAIL; bench does not build (no model of fakeram_256x64)
signoff_slice_whole_4,rcn_slice,signoff,42.1,0,8.0,,0,5037.3,01609e8,FAIL; ir VDD 1.0044% at column B; mutants 76.7%; record lacks bench figures
rcn_slice_route_grid,rcn_slice,8_grt,12.0,0,4.6,0,,5037.0,a757f2c,M5 straps at 2.7 um; flow timing on global routes
rcn_slice_route_grid,rcn_slice,final,17.7,0,5.6,,0,5037.0,a757f2c,M5 straps at 2.7 um; flow timing on extracted wires; router markers
signoff_slice_ir,rcn_slice,signoff power ir timing layout,17.6,0,7.5,,,5037.0,a757f2c,PARTIAL; ir 0.435% on both rails
signoff_slice_whole_5,rcn_slice,signoff,17.6,0,7.5,,0,5037.0,a757f2c,PASS; ir 0.435%; figures recorded
rcn_node_place_54,rcn_node,8_grt,-509.8,-151000,,41116,,,9c81f23,strip at 54%; overflow on M2 M4 M6 at the centre cut
rcn_node_place_44,rcn_node,8_grt,-202.6,-17200,,125,,,9c81f23,strip at 44%; allocator lookup path worst; committed floorplan
rcn_node_route_1,rcn_node,9_route,,,,,1062,,d6b146a,first detailed route; markers on M2 and M4 in the strip
rcn_node_route_44,rcn_node,9_route,-100.8,-1202.6,,705,93627,9976.6,,strip at 44% with the clock tree; router stopped after 17 min; grt figures
rcn_node_route_38,rcn_node,9_route,,,,0,2760,,,strip at 38%; router stopped after 38 min; markers in the band under the slices
rcn_node_route_clean,rcn_node,final,-24.3,-148.2,9.1,0,0,9625.3,c5c238f,strip at 35%; first clean route; flat WNS -19.7 ps skew 60.4 ps insertion 488.4 ps
rcn_node_route_final,rcn_node,final,-37.7,-40.1,7.4,0,0,9645.1,7150d18,slice gates delayed; flat WNS -39.8 ps TNS -44.3 ps hold 7.4 ps skew 40.4 ps insertion 490.2 ps
rcn_node_grid,rcn_node,final,-6.1,-11.4,2.5,0,0,,9ff872d,M8 and M9 at 5.6 um and slice centre straps; upstream port gates not delayed
rcn_node_upstream_1,rcn_node,final,-9.7,-13.3,8.9,0,0,10195.4,d1385bb,upstream chains replaced and port gates ICGx5; delay cells on the upstream paths
rcn_slice_rebudget,rcn_slice,signoff,6.1,0,6.4,,0,5040.6,59fb366,PASS; slice inputs 700 ps and outputs 575 ps outside; figures recorded
rcn_node_upstream_2,rcn_node,final,-47.4,-534.0,1.9,0,0,9618.1,d1385bb,40 ps setup margin in the repairs; routed repair added 845 buffers and 965 delay cells
rcn_node_upstream_3,rcn_node,final,-60.9,-253.7,7.0,0,0,9809.3,5787737,hold relief before routing and every ICGx*DC to ICGx5; wire-length buffers on the upstream paths
rcn_node_eco,rcn_node,eco,16.4,0,7.0,0,0,9793.0,5787737,ECO on the previous row; flat WNS -2.4 ps hold -1.4 ps skew 54.1 ps insertion 528.9 ps; sign-off setup +7.6 ps IR 2.40%
rcn_node_eco_variant,rcn_node,eco,5.4,0,7.6,0,0,9869.1,,not taken; port budgets tightened 10 ps in the repair; flat WNS +6.9 ps hold +0.9 ps
rcn_node_strip_a3,rcn_node,8_grt,-642.3,-83092.7,-45.3,70732,,9260.4,7f87532,strip 54% with die ports centred; centre cut 2585 nets (82% of tracks)
rcn_node_strip_a1,rcn_node,8_grt,-406.0,,,136810,,,7f87532,strip 54% data flow unfenced; old RTL
rcn_node_strip_a1f,rcn_node,8_grt,-472.2,-140780.5,-26.7,348153,,9404.5,7f87532,strip 54% data flow with die fences and slice input registers; centre 2827 nets (90%)
rcn_node_strip_a2,rcn_node,8_grt,-519.4,-209936.8,-95.8,454491,,9580.0,7f87532,strip 54% data flow with merge queues in the fences
rcn_node_strip_a4,rcn_node,8_grt,-521.0,-184562.3,-94.4,301902,,9352.6,7f87532,strip 54% data flow with fences; payload stage and split crossbar in the RTL (ee9eb8a)
rcn_node_strip_48,rcn_node,8_grt,-81.5,-645.2,-7.7,12253,,10183.8,e807c9d,strip 48% die ports centred
rcn_node_strip_45,rcn_node,8_grt,-55.3,-572.5,0.1,619,,10150.9,e807c9d,strip 45%; detailed route 67586 to 134990 markers over six passes; stopped
rcn_node_strip_40,rcn_node,8_grt,10.5,0,-0.1,1,,9630.0,e807c9d,strip 40%; detailed route about 1000 markers after nine passes (862 M7 shorts); stopped
rcn_node_strip_37,rcn_node,9_route,-80.4,-82.4,0.1,3,0,9683.9,e807c9d,strip 37%; detailed route closed
release_1.0_slice,rcn_slice,signoff,1.4,0,6.6,,0,5088.9,d0c269a,SIGNOFF PASS; 98.1 x 134.7 um; IR 0.45%
release_1.0_node,rcn_node,signoff,21.9,0,0.2,0,0,9852.1,d0c269a,SIGNOFF OPEN on die area goal (90212 um2); strip 35%; flat +29.6/+1.5 ps; IR 1.98%
release_1.1_candidate_slice,rcn_slice,signoff,20.7,0,6.3,,0,5112.5,698ee07,SIGNOFF PASS; 59 spare groups; inputs at 690 ps; IR 0.45%
release_1.1_candidate_node,rcn_node,signoff,38.2,0,0.9,0,0,9895.2,698ee07,SIGNOFF OPEN on die area goal; 137 spare groups; flat -2.0/-4.7 ps FAIL; not released
release_1.1_continued_node,rcn_node,signoff,37.9,0,4.7,0,0,9927.3,54c5f36,SIGNOFF OPEN on die area goal; ECO from the 698ee07 build; flat +38.2/0.0 ps PASS; IR 1.98%
release_1.1_slice,rcn_slice,signoff,20.7,0,6.3,,0,5112.5,974ddb5,SIGNOFF PASS (also --release); one clean make signoff; IR 0.45%
release_1.1_node,rcn_node,signoff,37.1,0,6.6,0,0,9930.7,974ddb5,SIGNOFF OPEN on die area goal; one clean make signoff; ECO closing round; flat +37.5/+6.6 ps PASS; IR 1.98%
release_1.2_slice,rcn_slice,signoff,20.7,0,6.3,,0,5112.5,8900e25,SIGNOFF PASS; release 1.1's slice rebuilt; DEF LEF Liberty digests equal to 1.1's; IR 0.45%
release_1.2_node,rcn_node,signoff,37.2,0,6.6,0,0,9930.7,8900e25,SIGNOFF OPEN on die area goal; ERR_CLEAR metal-only patch of 1.1's top with 7 spares; frozen PASS 75 nets rerouted; flat +37.3/+6.6 ps PASS; IR 1.98%
power_trial_slice,rcn_slice,signoff,5.3,0,6.8,,0,5267.2,1341498,power-priced synthesis and first threshold recovery; goals FAIL die 13542 um2; standard-cell power 15.27 mW
power_trial_node,rcn_node,signoff,15.4,0,7.0,,,,1341498,--only power and slack; priced synthesis; standard-cell power 43.01 mW
queue_trial_node,rcn_node,9_route,,,,1,144,,a15cd0b,ingress queue change on release 1.2 slice views; 144 markers at the slices' south edges; power check 39.69 mW without ECO
queue_control_node,rcn_node,9_route,,,,10,0,,a15cd0b,no queue change on release 1.2 slice views; 0 markers; power check 43.68 mW without ECO
candidate_1_node,rcn_node,signoff,,,,36,444,,d12081d,queue change; 444 markers after route; LVS 26 shorts; run stopped
candidate_2_node,rcn_node,9_route,,,,10,1674,,28be862,unpriced top synthesis; detailed route at 1674 violations in iteration 12; stopped
candidate_3_node,rcn_node,signoff,,,,,0,,26156fe,electrical FAIL port_buffers d3_in_hdr[21]; run stopped in drc
release_1.3_slice,rcn_slice,signoff,20.9,0,7.7,,0,5112.5,4714de1,SIGNOFF PASS; release 1.2's slice with threshold recovery; SLVT 5.3%; standard cells 16.09 mW; IR 0.45%
release_1.3_node,rcn_node,signoff,25.2,0,6.8,10,0,10266.8,4714de1,SIGNOFF OPEN on die area goal; priced top synthesis; threshold recovery in the ECO; flat +19.8/+6.9 ps PASS; insertion 522.2 ps; standard cells 42.64 mW; IR 1.97%
route_trial_a,rcn_node,eco,16.7,0,7.0,0,0,10481.2,4a555e1,priced top with the queue change; straps lined up with the slices'; power check 41.67 mW of standard cells
route_trial_b,rcn_node,9_route,,,,0,0,9824.4,4a555e1,unpriced top as 28be862; straps lined up; 0 markers in 227 s
route_trial_c,rcn_node,eco,6.0,0,6.7,0,0,9872.4,4a555e1,priced top as release 1.3; straps lined up; power check 42.84 mW of standard cells; 1243 tree buffers
route_trial_d,rcn_node,9_route,,,,0,0,10508.5,4a555e1,unpriced top with the queue change as d12081d; 76.41 um strip; 0 markers in 1005 s
route_trial_e,rcn_node,eco,24.1,0,7.1,0,0,10413.2,b4e1428,as a with the trunk spacing rule and spares on free-running leaves; ir 1.92% VDD 2.29% VSS FAIL
route_trial_h,rcn_node,eco,5.5,0,7.0,0,0,10321.8,221ac33,as e with far spares through buffers; not kept
route_trial_f,rcn_node,9_route,,,,9,0,9912.4,97a9461,no strap fix; spares on their nearest flop's net before the tree; 0 markers
route_trial_n,rcn_node,eco,25.0,0,7.1,0,0,10790.8,5575eee,release arrangement: queue change; strip for a 2:1 outline at 36.6%; memory M7 pairs; ir 1.55% VDD 1.64% VSS; power check 42.94 mW of standard cells
release_1.4_candidate_slice,rcn_slice,signoff,20.9,0,7.7,,0,5112.5,e092575,SIGNOFF PASS (also --release); release 1.3's slice bit for bit
release_1.4_candidate_node,rcn_node,signoff,23.4,0,7.3,0,0,10870.9,e092575,SIGNOFF OPEN on die area goal; flat +21.4/+5.5 ps but skew 103.2 ps FAIL; insertion 537.7 ps; standard cells 42.63 mW; IR 1.65/1.68%; not released
release_1.4_candidate_1_node,rcn_node,signoff,,,,0,0,,5575eee,clocks FAIL: clock slew 101.4 ps at TT on spare flops joined 90 um away; stopped
main_6ca6ac6_slice,rcn_slice,signoff,20.9,0,7.7,,0,5112.5,6ca6ac6,SIGNOFF PASS; netlist and layout the candidate's bit for bit (8-lane fix and buffer-depth assertion reach no netlist)
main_6ca6ac6_node,rcn_node,signoff,23.4,0,7.3,0,0,10870.9,6ca6ac6,SIGNOFF OPEN on die area goal; netlist the candidate's; final DEF SHA-256 differs from the candidate's record with every figure equal; flat +21.4/+5.5 ps; skew 103.2 ps FAIL
