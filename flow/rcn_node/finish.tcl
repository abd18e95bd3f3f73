# rcn_node fill and final database

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/rcn_node/settings.tcl
source flow/rcn_node/timing.tcl
set results $::env(RESULTS_DIR)

read_node_corners
read_db $results/9_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check
check_constraints
check_macros
check_supplies
check_filled_rows

# Write before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results/final.v

# Report both corners on the routed wires
extract_routed_parasitics $results/final.spef
report_units "timing at the end, SS, func:"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_groups $clock_max_skew
report_thresholds
report_hold_area
report_own_utilization
report_design_area
