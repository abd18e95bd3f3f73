# Detailed route

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)

read_corner_views
read_db $results/8_grt.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics

# Route on the global guides
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -or_seed $route_seed -output_drc $results/9_route_drc.rpt -verbose 1

# Check and repair antennas
# The repair only runs where the check finds a net over its ratio, and the router then mends the touched nets.
set antenna_violations [check_antennas -report_file $results/9_route_antenna.rpt]
if {$antenna_violations} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $route_seed -output_drc $results/9_route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $results/9_route_antenna.rpt]
}
puts "antennas: $antenna_violations nets over their ratio"

# Count what the router left
set markers [count_route_markers $results/9_route_drc.rpt]
puts "router: $markers markers left"

# Time on the routed wires
extract_routed_parasitics $results/9_route.spef
report_stage_timing 20
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_skew
report_thresholds
report_own_utilization

# Write
write_db $results/9_route.odb
write_def $results/9_route.def
