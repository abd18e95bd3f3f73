# Fill and final database

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/vt_recovery.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)
set route_db $::env(ROUTE_DB)

read_corner_views
read_db $results/$route_db.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Recover thresholds by slack
# The route's extracted wires decide which cells keep a lower threshold.
read_spef $results/$route_db.spef
report_thresholds
recover_thresholds {SL-L L-R} $recovery_setup_target
report_thresholds

# Fill every row
# Fillers carry only the supply rails, so they go in after routing and leave the wires as they are.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check
check_constraints
check_macros
check_supplies
check_filled_rows

# Report both corners on the routed wires
extract_routed_parasitics $results/final.spef
report_stage_timing 20
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_skew
report_clock_latency
report_thresholds
report_own_utilization
report_design_area

# Write
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results/final.v
