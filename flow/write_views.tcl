# Abstract views

source flow/platform.tcl
source flow/checks.tcl
source flow/$::env(DESIGN)/settings.tcl
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Read one corner
# Each view is written in a session of its own, because with several corners loaded every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $results/final.odb

# Constrain without the port driver
# The view SDC is the slice's own less set_driving_cell, which would otherwise be counted into every arc.
# Shift paths stay timed, so that the scan ports keep their arcs.
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $views/${design}_views.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# Write the physical view
# Every layer that the slice routes on is closed over its outline, so the top crosses it on M7 alone and
# meets the supply pins on M6 from above.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
