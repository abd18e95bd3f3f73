# Clock distribution by sink group

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set misses {}
puts "clock groups: mode $mode at $corner, insertion at most $max_insertion ps, skew at most $max_skew ps"

# Read one corner
# A session holds one corner, so that the pins' arrival and slew properties are that corner's. The memories
# have one typical view, which both corners take.
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}

# Link the top with the four slices as their netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rcn_node
puts "clock groups: [llength [get_cells -hierarchical *]] instances linked"

# Read the parasitics of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Check the clock nets' parasitics
# Tie cells and unused memory outputs have none. A clock net without them would time on no wire at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the parasitic annotation report"
}
set bare_clock_pins {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "unannotated driver $name is not a pin of the design"
  }
  if {[llength [get_property $pin clocks]]} {
    lappend bare_clock_pins $name
  }
}
puts "clock groups: $unannotated drivers without parasitics, [llength $bare_clock_pins] of them on the clock"
if {[llength $bare_clock_pins]} {
  error "clock drivers without parasitics, first ones: [join [lrange $bare_clock_pins 0 9] {, }]"
}

# Sort the clock sinks into groups
# Flops go by level and slice. Memory clock pins go by the unit that holds the memory, and a memory that
# no unit claims is an error, so that a renamed unit can't drop out of the report.
set groups [dict create "top flops" {} "top egress buffer" {} "top descriptor table" {}]
foreach slice $slices {
  dict set groups "$slice flops" {}
  dict set groups "$slice register files" {}
}
proc slice_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    return $slice
  }
  return ""
}

# Spare flops form groups of their own, which are judged like the others.
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] in $::env(MACROS)} continue
  set name [get_full_name $pin]
  set slice [slice_of $name]
  set kind [expr {[string match spare_flop_* [get_name [$pin instance]]] ? "spare flops" : "flops"}]
  dict lappend groups [expr {$slice eq "" ? "top $kind" : "$slice $kind"}] $pin
}
foreach master $::env(MACROS) {
  foreach inst [get_cells -hierarchical * -filter "ref_name == $master"] {
    set name [get_full_name $inst]
    set slice [slice_of $name]
    if {$slice ne ""} {
      set group "$slice register files"
    } elseif {[string match u_merge.* $name]} {
      set group "top egress buffer"
    } elseif {[string match u_desc_table.* $name]} {
      set group "top descriptor table"
    } else {
      error "memory $name ($master) is in no sink group"
    }
    set pins [get_pins -of_objects $inst -filter "is_clock == 1"]
    if {![llength $pins]} {
      error "memory $name has no clock pin"
    }
    dict lappend groups $group {*}$pins
  }
}
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend misses "no sinks in $group"
  }
}

# Read one sink
# Insertion is taken early and late with the derates. A sink's own arrival for skew lies midway between the
# two, as the port budgets take it, so skew is the spread of the tree and not of the derates.
proc sink_timing {pin} {
  set values [lmap property {arrival_min_rise arrival_max_rise slew_max_rise slew_max_fall} {
    get_property $pin $property
  }]
  foreach value $values {
    if {![string is double -strict $value]} {
      error "no rising clock arrival or slew at [get_full_name $pin]"
    }
  }
  lassign $values early late rise fall
  list $early $late [expr {($early + $late) / 2}] [expr {max($rise, $fall)}]
}

# Report each group
set row "  %-24s %6s %8s %8s %8s %8s %7s %8s %7s"
puts "\nclock sinks at $corner, mode $mode (ps)"
puts "  insertion min and max with derates, then the spread, skew and mean of the midway arrivals"
puts [format $row group pins min max from to skew mean slew]
set all_early {}
set all_late {}
set all_middle {}
set worst_slew -1
set worst_pin ""
dict for {group pins} $groups {
  if {![llength $pins]} {
    puts [format $row $group 0 - - - - - - -]
    continue
  }
  set early {}
  set late {}
  set middle {}
  set slews {}
  foreach pin $pins {
    lassign [sink_timing $pin] pin_early pin_late pin_middle slew
    lappend early $pin_early
    lappend late $pin_late
    lappend middle $pin_middle
    lappend slews $slew
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  set from [tcl::mathfunc::min {*}$middle]
  set to [tcl::mathfunc::max {*}$middle]
  set skew [expr {$to - $from}]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  puts [format $row $group [llength $pins] {*}[lmap value [list $first $last $from $to $skew $mean \
    [tcl::mathfunc::max {*}$slews]] {format %.1f $value}]]
  if {$last > $max_insertion} {
    lappend misses [format "%s insertion %.1f ps" $group $last]
  }
  if {$skew > $max_skew} {
    lappend misses [format "%s skew %.1f ps" $group $skew]
  }
  lappend all_early {*}$early
  lappend all_late {*}$late
  lappend all_middle {*}$middle
}

# Judge all sinks together
if {![llength $all_middle]} {
  error "no clock sinks found"
}
set first [tcl::mathfunc::min {*}$all_early]
set last [tcl::mathfunc::max {*}$all_late]
set from [tcl::mathfunc::min {*}$all_middle]
set to [tcl::mathfunc::max {*}$all_middle]
set skew [expr {$to - $from}]
set mean [expr {[tcl::mathop::+ {*}$all_middle] / [llength $all_middle]}]
puts [format $row "all sinks" [llength $all_middle] {*}[lmap value [list $first $last $from $to $skew $mean \
  $worst_slew] {format %.1f $value}]]
puts [format "worst sink slew: %.1f ps at %s" $worst_slew $worst_pin]
if {$last > $max_insertion} {
  lappend misses [format "all sinks insertion %.1f ps" $last]
}
if {$skew > $max_skew} {
  lappend misses [format "all sinks skew %.1f ps" $skew]
}

# Verdict
if {[llength $misses]} {
  puts "\nclock groups $mode at $corner: FAIL ([join $misses {, }])"
  exit 1
}
puts "\nclock groups $mode at $corner: PASS"
