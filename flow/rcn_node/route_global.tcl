# rcn_node global route

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/rcn_node/settings.tcl
source flow/rcn_node/timing.tcl
set results $::env(RESULTS_DIR)

# Read in functional mode
read_node_corners
read_db $results/7_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the strip's utilization
# The strip runs the core's width from the south core edge to the slices. Its cells, taps and memories
# count against its area. The channels above it are not the top's own area.
set core [$block getCoreArea]
set slice_y0 [[[$block findInst u_slice0] getBBox] yMin]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] yMin] >= $slice_y0} continue
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set strip_area [expr {double([$core dx]) * ($slice_y0 - [$core yMin])}]
puts [format "strip: utilization %.1f%% of %.0f um2" [expr {100 * $used / $strip_area}] \
  [expr {$strip_area / $dbu / $dbu}]]

# Keep data wires off the clock trunk
# The trunk is every clock net from the clock port to the slice and group gates: the port net, the root and
# branch nets, the delay nets and the tree's nets above those gates. It gets twice the spacing on the clock
# layers, so that no wire of another net takes a track beside it. In release 1.2 the hold repair's reroute
# ran an upstream data net beside the trunk and added 19.9 ps to every sink. A rule of twice the width too
# was written as taper over its whole length, with neither its width nor its spacing (DRT-9973), since the
# kit's layers have no cut or width entry for such wires.
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
set trunk_nets [clock_trunk_nets $trunk_gates]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets on the rule clock_trunk: [join [lsort [lmap net $trunk_nets {$net getName}]] { }]"

# Route globally
# A route with a few edges over is kept, and detailed routing clears it.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_report_file $results/8_grt_congestion.rpt -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# Repair setup on the routes
# Hold waits for the extracted wires. The clock nets detour round the crowded horizontal layers of the strip
# and read up to 1.6 times their placed load here, and hold repair on that estimate took 4,500 cells.
estimate_parasitics -global_routing
report_units "timing at global route, SS, func:"
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/8_grt_congestion.rpt

# Check
estimate_parasitics -global_routing
check_constraints
check_macros
check_supplies

# Report both corners on the routes
report_units "timing at global route after repair, SS, func:"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_groups $clock_max_skew
report_wire_length -net * -summary
report_thresholds
report_hold_area

# Write
write_db $results/8_grt.odb
write_def $results/8_grt.def
write_guides $results/8_grt.guide
