# Global placement and scan stitch

source flow/platform.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)

read_timing_views
read_db $results/4_scan.odb
set ::scan_en_free 1
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing
global_placement -timing_driven -density $place_density

# Give each tie load its own tie
repair_tie_fanout -separation 1.0
global_connect

# Stitch the scan chains
stitch_scan_chains $scan_chains

# Place the spare cells
# They come after the stitch, so that no spare flop joins a chain.
source flow/spares.tcl

# Check the stitched netlist
check_constraints
check_macros
check_supplies 1

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Write
write_db $results/5_gpl.odb
write_def $results/5_gpl.def
write_verilog $results/5_gpl.v
