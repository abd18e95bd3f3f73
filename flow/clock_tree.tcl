# Clock tree and timing repair

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)

read_corner_views
read_db $results/6_dpl.odb
set ::scan_en_free 1
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price clock wires on M5
# The tree is routed on M4 to M6, and M5 has well under half the resistance that the platform assumes for
# clock wires.
set_wire_rc -clock -layer M5

# Build the tree
# The register files stay on the clock net. The tree builder gives each of their clock pins a leaf of its own
# off the flops' tree, balanced with the flops, which the check below holds it to.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Time against the built tree
# The constraints are read again, so that the port budgets count from the mean register clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
check_macro_clocks $macro_clock_pins $clock_max_skew

# Repair setup and hold
# Hold cells are freed for this step only, for the register files' 50 ps input hold.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Check
check_constraints
check_macros
check_supplies

# Report both corners
estimate_parasitics -placement
report_stage_timing 20
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_thresholds
report_own_utilization

# Write
write_db $results/7_cts.odb
write_def $results/7_cts.def
write_verilog $results/7_cts.v
