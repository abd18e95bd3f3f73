# Placement repair and legalization

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)

read_timing_views
read_db $results/5_gpl.odb
set ::scan_en_free 1
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, load and fanout
# The fanout limit holds the scan enable tree, and the few wide enables of the bitmap, to 64 loads a net.
set_max_fanout $max_fanout [current_design]
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Check
check_constraints
check_enable_tree $scan_enable $max_fanout
check_macros
check_supplies

# Report at the slow corner
estimate_parasitics -placement
report_stage_timing 20
report_thresholds
report_own_utilization
report_design_area

# Write
write_db $results/6_dpl.odb
write_def $results/6_dpl.def
write_verilog $results/6_dpl.v
