# rcn_node clock tree

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/rcn_node/settings.tcl
source flow/rcn_node/timing.tcl
source flow/scan_stitch.tcl
source flow/rcn_node/scan_leaves.tcl
set results $::env(RESULTS_DIR)

# Read in functional mode
# scan_en is held low for setup repair, as sign-off holds it, and freed for hold repair below.
read_node_corners
read_db $results/6_dpl.odb
read_constraints $sdc_file
relax_upstream_hold $upstream_hold_relief
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair setup on the placement
estimate_parasitics -placement
report_units "timing at placement, SS, func:"
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
estimate_parasitics -placement
report_units "timing at placement after repair, SS, func:"

# Place the slice root gates
# Each gate stands in the top row of the strip, centred under the clock pin of its slice, so the gated clock
# runs straight up into the slice. Its enable register stands below it.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set row [lindex [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    list [expr {abs([$box yMin] - $y)}] $row
  }]] 0 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}
proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set strip_y0 [[$block getCoreArea] yMin]
set strip_y1 [[[$block findInst u_slice0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach slice {0 1 2 3} {
  set x [pin_x [$block findInst u_slice$slice] clk]
  set gate [$block findInst u_gate_slice$slice.u_gate.u_icg]
  place_in_row $gate $x [expr {$strip_y1 - $row_height}]
  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      place_in_row [$iterm getInst] $x [expr {$strip_y1 - 2 * $row_height}]
    }
  }
}

# Lay the trunk and the slice branches
# The channels have no rows, so the trunk from the clock port runs south through the channel between
# u_slice1 and u_slice2 as a plain wire to a root buffer at the middle of the strip. The root drives two slice
# branch buffers in the strip's second row, each midway between the clock pins of two slices, so the four
# slice gates see the same wire. The tree builder counts these fixed buffers and the slices' own insertion
# when it balances the top's registers against them.
proc new_buffer {name master} {
  odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc move_loads {from to {names {}}} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[llength $names] && [[$iterm getInst] getName] ni $names} continue
    $iterm disconnect
    $iterm connect $to
  }
}
set trunk_net [[$block findBTerm clk] getNet]
set root_net [new_clock_net clk_root]
move_loads $trunk_net $root_net
set root [new_buffer clk_root_buffer $clock_root_buffer]
[$root findITerm A] connect $trunk_net
[$root findITerm Y] connect $root_net
set core [$block getCoreArea]
place_in_row $root [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($strip_y0 + $strip_y1) / 2}]

foreach pair {{0 1} {2 3}} {
  set name clk_slices[join $pair {}]
  set branch_net [new_clock_net $name]
  move_loads $root_net $branch_net [lmap slice $pair {string cat u_gate_slice$slice.u_gate.u_icg}]
  set branch [new_buffer ${name}_buffer $slice_branch_buffer]
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $branch_net
  set pins [lmap slice $pair {pin_x [$block findInst u_slice$slice] clk}]
  place_in_row $branch [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}] [expr {$strip_y1 - 2 * $row_height}]
}

# Fix the clock cells where the legalizer puts them
detailed_placement
set clock_cells {clk_root_buffer clk_slices01_buffer clk_slices23_buffer}
foreach slice {0 1 2 3} {
  lappend clock_cells u_gate_slice$slice.u_gate.u_icg
}
foreach name $clock_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" $name {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}
set_dont_touch [get_cells {clk_root_buffer clk_slices01_buffer clk_slices23_buffer}]
set_dont_touch [get_nets {clk clk_slices01 clk_slices23}]

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Build the tree
# The router keeps no wider rule on this kit's layers and writes such wires as taper, so the tree gets none.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -clone_clock_gates -apply_ndr none

# Delay the slice gates
# The slice views state an insertion about 30 ps longer at SS than the routed slice has, so the tree clocks
# the slices that much ahead of the top's registers, and the crossbar's paths into the slices lose it. A
# buffer in front of each slice gate takes most of it back, after the tree builder has balanced.
unset_dont_touch [get_nets {clk_slices01 clk_slices23}]
foreach slice {0 1 2 3} {
  set gate [$block findInst u_gate_slice$slice.u_gate.u_icg]
  set clock_pin [$gate findITerm CLK]
  set branch_net [$clock_pin getNet]
  set delayed_net [new_clock_net clk_slice${slice}_delayed]
  set buffer [new_buffer clk_slice${slice}_delay $slice_delay_buffer]
  [$buffer findITerm A] connect $branch_net
  $clock_pin disconnect
  $clock_pin connect $delayed_net
  [$buffer findITerm Y] connect $delayed_net
  place_in_row $buffer [pin_x $gate CLK] [expr {$strip_y1 - 3 * $row_height}]
}
detailed_placement
foreach slice {0 1 2 3} {
  [$block findInst clk_slice${slice}_delay] setPlacementStatus FIRM
}
set_dont_touch [get_cells clk_slice*_delay]
set_dont_touch [get_nets {clk_slices01 clk_slices23}]

# Swap the clock gates to a fast enable
# The enables of the port gates come from the pins late in the cycle, and those of the entry and bus gates
# from the allocator's lookup. The tree builder sizes gates to ICGx8DC, whose enable setup is about 110 ps
# at SS in RVT, against about 40 ps for ICGx5 in SLVT. The slice root gates stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG*DC* [[$inst getMaster] getName]] && ![string match u_gate_slice* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $fast_gate_cell]
    incr swapped
  }
}
puts "clock gates: $swapped swapped to $fast_gate_cell"
detailed_placement

# Delay the upstream port gates
# The upstream inputs cross about 160 um of die without rows to their port registers, and the tree clocked
# those registers 60 ps ahead of the top's mean arrival, from which their budget counts. Buffers in front of
# each gate that clocks them bring its registers to the mean, one at a time while they stay early.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$inst isCore] && ![string match ICG* $master]} {
      set name [string map {[ \\[ ] \\]} [$inst getName]]
      lappend sinks [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
proc gate_offsets {gates} {
  set latencies {}
  dict for {pin latency} [dict get [::clock_arrival::sinks core_clk] slow] {
    dict set latencies [get_full_name $pin] $latency
  }
  set mean [mean_clock_arrival core_clk slow]
  set offsets {}
  foreach gate $gates {
    set arrivals [lmap clock_pin [clock_sinks [[$gate findITerm GCLK] getNet]] {
      dict get $latencies [get_full_name $clock_pin]
    }]
    dict set offsets $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  }
  return $offsets
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_up_ingress*u_port_gate*u_icg [$inst getName]]} {
    lappend port_gates $inst
  }
}
puts "upstream port gates: [llength $port_gates]"
for {set round 1} {$round <= $port_gate_max_delays} {incr round} {
  set inserted 0
  dict for {inst offset} [gate_offsets $port_gates] {
    set gate [$inst getName]
    puts [format "  round %d: %s %+.1f ps from the mean" $round $gate $offset]
    if {$offset > -$port_gate_window} continue
    set clock_pin [$inst findITerm CLK]
    set delayed_net [new_clock_net ${gate}_delayed$round]
    set buffer [new_buffer ${gate}_delay$round $slice_delay_buffer]
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $delayed_net
    [$buffer findITerm Y] connect $delayed_net
    lassign [$inst getLocation] x y
    place_in_row $buffer [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
    incr inserted
  }
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match *_delay\[0-9\] [$inst getName]] && [string match *port_gate* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Buffer the upstream inputs again
# Each upstream input crosses a slice on M7 without rows, and the placement's repairs left chains of up to
# six buffers at the strip's edge, about 160 ps of the 300 ps that the path has. The chains go, and one
# buffer under each port drives its loads; the repairs below add what timing still asks for.
set strip_top [expr {double($strip_y1 - $row_height) / $dbu}]
set chains {}
foreach port [get_ports {up_in_hdr* up_in_data* up_out_credit}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach chain_net $front {
      foreach iterm [$chain_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
          lappend chains [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
}
if {[llength $chains]} {
  remove_buffers {*}[lsort -unique $chains]
}
set inserted 0
foreach port [get_ports {up_in_hdr* up_in_data* up_out_credit}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $upstream_input_buffer \
    -location [list [expr {double([$box xMin]) / $dbu}] $strip_top] -buffer_name upstream_input
  incr inserted
}
puts "upstream inputs: [llength [lsort -unique $chains]] chained buffers removed, $inserted buffers put in"
set_dont_touch [get_cells upstream_input*]
detailed_placement

# Clock the spare flops
# Each spare flop joins the leaf net of the nearest top flop whose clock no gate stops, so that a metal-only
# change can use it on any path, where such a flop lies within the reach. Those flops, about 700, lie mostly
# in the middle of the strip, and stubs of up to 90 um to the rest took 68 spares and 28 flops on their
# leaves over sign-off's 60 ps clock slew at TT. A spare beyond the reach joins the leaf of its nearest top
# flop, whatever gates it. The tree builder neither stretched the root net across the strip for the spares
# nor balanced them.
proc clock_free_running {net} {
  global free_running
  set name [$net getName]
  if {[info exists free_running($name)]} {
    return $free_running($name)
  }
  set free 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set free [clock_free_running [[[$iterm getInst] findITerm A] getNet]]
    } else {
      set free 0
    }
  }
  set free_running($name) $free
  return $free
}
proc nearest_leaf {flops x y} {
  set nearest ""
  foreach entry $flops {
    lassign $entry flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  return $nearest
}
set leaf_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lappend leaf_flops [concat [$inst getLocation] [list $net]]
  if {[clock_free_running $net]} {
    lappend free_flops [concat [$inst getLocation] [list $net]]
  }
}
set reach [expr {round($spare_clock_reach * $dbu)}]
set spare_flops 0
set free_spares 0
foreach inst [$block getInsts] {
  if {![string match spare_flop_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lassign [nearest_leaf $free_flops $x $y] net distance
  if {$net eq "" || $distance > $reach} {
    lassign [nearest_leaf $leaf_flops $x $y] net distance
  } else {
    incr free_spares
  }
  [$inst findITerm CLK] connect $net
  incr spare_flops
}
puts "spare flops: $spare_flops joined to leaf nets, $free_spares of them to free-running leaves within\
  $spare_clock_reach um"

# Time against the built tree
# The constraints are read again, so that the port budgets count from the mean register clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
relax_upstream_hold $upstream_hold_relief
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slews [get_pins clk_root_buffer/A]
report_clock_groups $clock_max_skew
report_units "timing after the tree, SS, func:"

# Order the top's chains by clock leaf
# The chains were stitched by location before the tree was built, and about 6,700 of their steps joined
# flops on different leaves, which took hold cells in shift.
order_chains_by_leaf $first_scan_chain $scan_chains
check_constraints

# Repair setup and hold
# Shift paths join the hold repair, and hold cells are freed for it, for the memories' 50 ps input hold.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
write_db $results/7_cts_unchecked.odb

# Check
check_constraints
check_macros
check_supplies

# Report both corners
estimate_parasitics -placement
report_units "timing after repair, SS, func:"
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_clock_groups $clock_max_skew
report_thresholds
report_hold_area

# Write
write_db $results/7_cts.odb
write_def $results/7_cts.def
write_verilog $results/7_cts.v
