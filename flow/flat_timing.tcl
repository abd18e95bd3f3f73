# Flat timing of rcn_node

set mode $::env(FLAT_MODE)
set max_insertion [expr {[info exists ::env(FLAT_MAX_INSERTION)] ? $::env(FLAT_MAX_INSERTION) : 600}]
set max_skew [expr {[info exists ::env(FLAT_MAX_SKEW)] ? $::env(FLAT_MAX_SKEW) : 100}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set misses {}
puts "flat timing: mode $mode, insertion at most $max_insertion ps, skew at most $max_skew ps"

# Read both corners
# The memories have one typical view, which both corners take.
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
puts "flat timing: [llength [get_cells -hierarchical *]] instances linked"

# Read the parasitics of each level
# The kit has one set of extraction rules, so both corners take the same files.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
puts "flat timing: parasitics of the top and [llength $slices] slices read"

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report setup and hold
set setup_wns [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set hold_fast [worst_slack -min -scene fast]
set hold_slow [worst_slack -min -scene slow]
puts [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold: %.1f ps at FF, %.1f ps at SS" $hold_fast $hold_slow]
report_checks -path_delay max -scene slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scene fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scene fast -digits 1
if {$setup_wns < 0} {
  lappend misses [format "setup WNS %.1f ps" $setup_wns]
}
foreach {corner slack} [list FF $hold_fast SS $hold_slow] {
  if {$slack < 0} {
    lappend misses [format "hold %.1f ps at %s" $slack $corner]
  }
}

# Sort the clock sinks into groups
# Flops are grouped by level and slice. Each group of memory clock pins is its own group.
set groups {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fake* $cell] || [string match ICG* $cell]} continue
  set name [get_full_name $pin]
  set level "top"
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set level $slice
    }
  }
  dict lappend groups "$level flops" $pin
}
foreach inst [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
  set name [get_full_name $inst]
  set group "top egress buffer"
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set group "$slice register files"
    }
  }
  dict lappend groups $group [get_pins $name/rclk] [get_pins $name/wclk]
}
foreach inst [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] {
  dict lappend groups "top descriptor table" [get_pins [get_full_name $inst]/clk]
}

# Measure insertion and skew
# A sink's arrival is taken midway between its early and late arrival, as the port budgets take it, and
# skew is the spread of these. Insertion is judged on the late arrival, derates included.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list [expr {($early + $late) / 2}] $late
}
foreach corner {slow fast} {
  puts [format "\nclock sinks at %s (ps)" $corner]
  puts [format "  %-30s %6s %8s %8s %7s %8s" group pins min max skew latest]
  set all_middle {}
  set all_late {}
  set flop_middle {}
  dict for {group pins} $groups {
    set middle {}
    set late {}
    foreach pin $pins {
      lassign [arrival $pin $corner] mid latest
      lappend middle $mid
      lappend late $latest
    }
    set low [tcl::mathfunc::min {*}$middle]
    set high [tcl::mathfunc::max {*}$middle]
    set latest [tcl::mathfunc::max {*}$late]
    puts [format "  %-30s %6d %8.1f %8.1f %7.1f %8.1f" $group [llength $pins] $low $high [expr {$high - $low}] $latest]
    lappend all_middle {*}$middle
    lappend all_late {*}$late
    if {[string match "* flops" $group]} {
      lappend flop_middle {*}$middle
    }
  }
  set low [tcl::mathfunc::min {*}$all_middle]
  set high [tcl::mathfunc::max {*}$all_middle]
  set latest [tcl::mathfunc::max {*}$all_late]
  set skew [expr {$high - $low}]
  puts [format "  %-30s %6d %8.1f %8.1f %7.1f %8.1f" "all sinks" [llength $all_middle] $low $high $skew $latest]
  puts [format "  mean flop arrival at %s: %.1f ps" $corner \
    [expr {[tcl::mathop::+ {*}$flop_middle] / [llength $flop_middle]}]]
  if {$latest > $max_insertion} {
    lappend misses [format "insertion %.1f ps at %s" $latest $corner]
  }
  if {$skew > $max_skew} {
    lappend misses [format "skew %.1f ps at %s" $skew $corner]
  }
}

# Report the slice port budgets
# The slice's constraints give its inputs 690 ps and its outputs 575 ps after its mean clock arrival. This
# reports the latest data arrival at each group of slice pins, after the mean flop arrival, and the worst setup
# slack through the group, which is what a rebudget of the slice ports starts from.
if {$mode eq "func"} {
  set mean [mean_clock_arrival core_clk slow]
  puts [format "\nslice ports at slow, after the mean flop arrival of %.1f ps" $mean]
  puts [format "  %-10s %-8s %6s %12s %12s" slice side pins "latest (ps)" "slack (ps)"]
  foreach slice $slices {
    foreach side {in out} {
      set pins [get_pins -quiet $slice/* -filter "direction == ${side}put"]
      set pins [lsearch -all -inline -not -regexp [lmap pin $pins { get_full_name $pin }] {/(clk|rst_n|scan_\w+)(\[|$)}]
      set latest -1e9
      foreach name $pins {
        with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $name]}
        foreach {match early late} [regexp -all -inline {\(core_clk [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
          set latest [expr {max($latest, $late)}]
        }
      }
      set paths [find_timing_paths -path_delay max -scene slow -through [get_pins [lmap name $pins { string map {[ \\[ ] \\]} $name }]]]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts [format "  %-10s %-8s %6d %12.1f %12s" $slice $side [llength $pins] [expr {$latest - $mean}] $slack]
    }
  }
}

# Verdict
if {[llength $misses]} {
  puts "\nflat timing $mode: FAIL ([join $misses {, }])"
  exit 1
}
puts "\nflat timing $mode: PASS"
