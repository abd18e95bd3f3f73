# Global route

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)

read_corner_views
read_db $results/7_cts.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/8_grt_congestion.rpt -verbose

# Check
estimate_parasitics -global_routing
check_constraints
check_macros

# Report both corners on the routes
report_stage_timing 20
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_skew
report_clock_latency
report_wire_length -net * -summary
report_thresholds
report_own_utilization

# Write
write_db $results/8_grt.odb
write_def $results/8_grt.def
write_guides $results/8_grt.guide
