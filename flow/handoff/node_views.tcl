# rcn_node hand-off views

set node $::env(NODE_DIR)
set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
source flow/checks.tcl

# Read one corner
# The slices take their own view of the same corner, the memories their one typical view.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_db $node/final.odb

# Constrain without the port driver
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $out/rcn_node_views.sdc
set_propagated_clock [all_clocks]
read_spef $node/final.spef

# Write the timing view
write_timing_model -library_name rcn_node_$corner -cell_name rcn_node $out/rcn_node_$corner.lib
puts "node views: $out/rcn_node_$corner.lib"

# Write the physical view
# Every layer in use is closed over the outline, so the chip crosses the node on no layer.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/rcn_node.lef
  puts "node views: $out/rcn_node.lef"
}
