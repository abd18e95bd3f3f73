# Node timing view at its ports

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set out $::env(PORTS_DIR)
source flow/handoff/port_times.tcl
puts "node model: $corner corner, mode $mode"

# Wrap the view in a top of the same ports
# The ports are copied from the final netlist's declarations, so that buses keep their ranges.
set netlist [open $::env(NODE_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations $direction [string trim $range] $name
  } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $netlist
if {![llength $declarations]} {
  error "no port declarations in $::env(NODE_NETLIST)"
}
set wrapper [open $out/rcn_node_model.v w]
puts $wrapper "module rcn_node_model ([join [lmap {direction range name} $declarations { set name }] {, }]);"
foreach {direction range name} $declarations {
  puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  rcn_node u_node ([join [lmap {direction range name} $declarations { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Read the view with the cells of its corner
# The SDC's driving cell and its derates on the memories need their libraries.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(MODEL_LIB)] {
  read_liberty $lib
}
read_verilog $out/rcn_node_model.v
link_design rcn_node_model
puts "node model: [llength [get_ports *]] ports on [get_full_name [get_cells u_node]] ([get_property [get_cells u_node] ref_name])"

# Constrain as the node
# With no register outside the view, the SDC counts its port delays from the clock pin.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the port times
set side [expr {$corner eq "slow" ? "late" : "early"}]
write_port_times $out/model_ports_${mode}_$corner.tsv $node_groups [list ${corner}_$side [list $side {}]]
puts "node model: port times in $out/model_ports_${mode}_$corner.tsv"
