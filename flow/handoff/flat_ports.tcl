# Port timing across both levels

set mode $::env(FLAT_MODE)
set out $::env(PORTS_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "flat ports: mode $mode"
source flow/handoff/port_times.tcl

# Read both corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# Link the top with the four slices as their netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rcn_node
puts "flat ports: [llength [get_cells -hierarchical *]] instances linked"

# Read the parasitics of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read a clock pin's mid arrival
proc clock_mid {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Write the node's port times
write_port_times $out/flat_ports_$mode.tsv $node_groups {slow_late {late {-scene slow}} fast_early {early {-scene fast}}}
puts "flat ports: node port times in $out/flat_ports_$mode.tsv"

# Find each slice's mean flop arrival
# A slice's SDC counts its budgets from the mean of its own flops, so the budgets do too.
set flops {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  if {[string match fake* $cell] || [string match ICG* $cell]} continue
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      dict lappend flops $slice $pin
    }
  }
}
set means {}
puts "\nmean flop arrival (ps)"
puts [format "  %-10s %6s %8s %8s" slice flops slow fast]
foreach slice $slices {
  set pins [dict get $flops $slice]
  foreach scene {slow fast} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_mid $pin $scene]}]
    }
    dict set means $slice $scene [expr {$total / [llength $pins]}]
  }
  puts [format "  %-10s %6d %8.1f %8.1f" $slice [llength $pins] [dict get $means $slice slow] [dict get $means $slice fast]]
}

# Report the slice port groups
# The timer keeps no times at a slice pin itself, so each pin is timed at the driver of its net: an input at
# the top's cell, an output at the slice's own. The wire between driver and pin then counts on the driver's
# side, where the slice's own timing puts a driving cell or a load instead. An input gives the latest arrival at
# slow and the earliest at fast, an output the earliest late required time at slow and the latest early one
# at fast, each after the slice's mean flop arrival at that corner.
puts "\nslice port group members"
dict for {group patterns} $slice_groups {
  puts "  $group: $patterns"
}
puts "\nslice port groups after the mean flop arrival (ps)"
puts [format "  %-10s %-11s %-6s %-8s %5s %10s %10s" slice group side times pins slow fast]
foreach slice $slices {
  set members {}
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    if {$port eq "clk"} continue
    dict lappend members [group_of $port $slice_groups] $port
  }
  dict for {group patterns} $slice_groups {
    if {![dict exists $members $group]} {
      error "$slice has no pin in port group $group"
    }
    set ports [dict get $members $group]
    set side [get_property [get_pins $slice/[lindex $ports 0]] direction]
    set command [expr {$side eq "input" ? "report_arrival" : "report_required"}]
    set slow {}
    set fast {}
    foreach port $ports {
      if {[get_property [get_pins $slice/$port] direction] ne $side} {
        error "port group $group of $slice mixes inputs and outputs"
      }
      if {$side eq "input"} {
        set net [get_nets -of_objects [get_pins $slice/$port]]
      } else {
        set net [get_nets $slice/$port]
      }
      set drivers [lsearch -all -inline -not [lmap pin [get_pins -of_objects $net -filter "direction == output"] {
        expr {[$pin is_hierarchical] ? "" : $pin}
      }] ""]
      if {[llength $drivers] != 1} {
        error "$slice/$port has [llength $drivers] cell drivers"
      }
      foreach pin $drivers {
        set times [pin_times $command $pin -scene slow]
        if {[llength $times]} {
          lappend slow [expr {[lindex $times 1] - [dict get $means $slice slow]}]
        }
        set times [pin_times $command $pin -scene fast]
        if {[llength $times]} {
          lappend fast [expr {[lindex $times 0] - [dict get $means $slice fast]}]
        }
      }
    }
    if {$side eq "input"} {
      set kind arrival
      set slow_value [expr {[llength $slow] ? [format %.1f [tcl::mathfunc::max {*}$slow]] : "-"}]
      set fast_value [expr {[llength $fast] ? [format %.1f [tcl::mathfunc::min {*}$fast]] : "-"}]
    } else {
      set kind required
      set slow_value [expr {[llength $slow] ? [format %.1f [tcl::mathfunc::min {*}$slow]] : "-"}]
      set fast_value [expr {[llength $fast] ? [format %.1f [tcl::mathfunc::max {*}$fast]] : "-"}]
    }
    puts [format "  %-10s %-11s %-6s %-8s %5d %10s %10s" $slice $group [string range $side 0 end-3] $kind \
      [llength $ports] $slow_value $fast_value]
  }
}
puts "\nflat ports $mode: done"
