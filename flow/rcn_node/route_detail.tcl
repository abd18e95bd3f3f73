# rcn_node detailed route

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/rcn_node/settings.tcl
source flow/rcn_node/timing.tcl
set results $::env(RESULTS_DIR)

read_node_corners
read_db $results/8_grt.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics

# Route on the global guides
set start [clock seconds]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -or_seed $route_seed -droute_time_limit $route_time_limit -output_drc $results/9_route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Check and repair antennas
set antenna_violations [check_antennas -report_file $results/9_route_antenna.rpt]
if {$antenna_violations} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $route_seed -output_drc $results/9_route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $results/9_route_antenna.rpt]
}
puts "antennas: $antenna_violations nets over their ratio"

# Repair on the extracted wires
# Each round extracts, repairs setup and hold, and routes the touched nets again. Shift paths are timed too,
# for their hold. The delay cells stay barred here, since setup repair in the same call took them as
# buffers on the upstream input paths, which then missed by 125 ps.
unset_case_analysis [get_ports scan_en]
set start [clock seconds]
repair_routed_timing -rounds $routed_repair_rounds -setup_margin 0 -hold_margin $route_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed]
puts "routed repair: [expr {[clock seconds] - $start}] s"
set_case_analysis 0 [get_ports scan_en]

# Count what the router left
detailed_route -check_only -output_drc $results/9_route_drc.rpt -verbose 0
puts "router: [count_route_markers $results/9_route_drc.rpt] markers left"
puts "wiring: [check_wiring] faults"
report_trunk_neighbours [clock_trunk_nets $trunk_gates] $trunk_layers

# Write before extraction, which drops the router's patches
write_db $results/9_route.odb
write_def $results/9_route.def

# Time on the routed wires
extract_routed_parasitics $results/9_route.spef
report_units "timing on the routed wires, SS, func:"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_groups $clock_max_skew
report_thresholds
report_hold_area
