# rcn_node timing ECO

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/vt_recovery.tcl
source flow/rcn_node/settings.tcl
source flow/rcn_node/timing.tcl
set results $::env(RESULTS_DIR)
set eco $::env(ECO_DIR)

read_node_corners
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $results/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_units "timing before the ECO, SS, func:"

# ECO targets
# Sign-off times the upstream port wires about 30 ps slower than the flow's extraction, so the paths aim for
# 35 ps. A BUFx2 gives about 12 ps at FF as a delay cell.
set eco_setup_target 35
set eco_hold_margin 10
set eco_hold_step 12
set eco_hold_step_slow 28
set eco_hold_cell BUFx2_ASAP7_75t_R

# Sign-off and flat timing each pick the reference register of the port budgets by their own reading of the
# arrivals. On the first build of release 1.1 sign-off's register was clocked 27 ps earlier at SS than the
# flow's, and nine upstream inputs missed hold at SS by up to 10.5 ps where the flow read 17 ps to spare. On
# the second, flat timing's register left the input ports 5.6 ps less hold at FF than sign-off's, and the
# upstream outputs 53 ps less setup at SS. Port hold aims higher by these allowances, and the upstream outputs
# are repaired against a larger outside delay.
set eco_reference_allowance 30
set eco_reference_allowance_fast 15
set eco_output_allowance 45

# Find the upstream input paths short of the target
# The routed repairs left delay cells and wire buffers on the upstream input paths, where hold at FF
# needs far less delay than they give at SS. Each path that misses the setup target loses the buffers
# between its input buffer and its register, and gets back only the delay cells that its hold at FF asks for.
proc input_chain {d_pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $d_pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match upstream_input* [$driver getName]]} break
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return {} }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
proc path_delays {d_pin scene} {
  with_output_to_variable text {report_checks -path_delay min -to $d_pin -scene $scene -digits 3}
  set delays {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/Y\s+\(} $line -> delay inst]} {
      dict set delays $inst $delay
    }
  }
  return $delays
}
set edits {}
foreach path [find_timing_paths -path_delay max -scene slow -slack_max $eco_setup_target -group_path_count 2000 \
    -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  if {![regexp {^up_(in_hdr|in_data|out_credit)} $start]} continue
  set d_pin [get_property $path endpoint]
  set chain [input_chain $d_pin]
  if {![llength $chain]} continue
  set cells 0
  foreach scene {fast slow} target [list [expr {$eco_hold_margin + $eco_reference_allowance_fast}] \
      [expr {$eco_hold_margin + $eco_reference_allowance}]] \
      step [list $eco_hold_step $eco_hold_step_slow] {
    set scene_hold [get_property [lindex [find_timing_paths -path_delay min -scene $scene -to $d_pin] 0] slack]
    set delays [path_delays $d_pin $scene]
    set scene_removed 0.0
    foreach inst $chain {
      set name [$inst getName]
      if {[dict exists $delays $name]} { set scene_removed [expr {$scene_removed + [dict get $delays $name]}] }
    }
    set cells [expr {max($cells, int(ceil(($target - ($scene_hold - $scene_removed)) / $step)))}]
    if {$scene eq "fast"} {
      set hold $scene_hold
      set removed $scene_removed
    }
  }
  dict set edits [get_full_name $d_pin] [list [lmap inst $chain { $inst getName }] $cells]
  puts [format "  %s: setup %.1f ps, hold %.1f ps at FF, %d buffers of %.1f ps at FF out, %d delay cells in" \
    [get_full_name $d_pin] [get_property $path slack] $hold [llength $chain] $removed $cells]
}
puts "eco: [dict size $edits] upstream input paths to mend"

# Find the output ports short of hold
# Flat timing counts the port budgets from the mean clock arrival over the slices' flops too, which lies up
# to 3 ps later at FF than the top's own, so an output port that holds by less than that at the top misses
# there. Each such port gets delay cells after its driver until it holds by the target at the top.
set eco_port_hold_target 8
proc find_output_holds {} {
  global eco_port_hold_target eco_hold_step
  set port_edits {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match scan_out* $name]} continue
    set paths [find_timing_paths -path_delay min -scene fast -to $port]
    if {![llength $paths]} continue
    set hold [get_property [lindex $paths 0] slack]
    if {$hold >= $eco_port_hold_target} continue
    dict set port_edits $name [expr {int(ceil(($eco_port_hold_target - $hold) / $eco_hold_step))}]
    puts [format "  %s: hold %.1f ps at FF, %d delay cells" $name $hold [dict get $port_edits $name]]
  }
  return $port_edits
}
set port_edits [find_output_holds]
puts "eco: [dict size $port_edits] output ports to hold"

# Find the input port registers short of hold
# The port inputs hold against the same mean arrival with a -25 ps window, and the routed repair left some
# within a picosecond at FF. Each such register gets delay cells before its D pin until it holds by the
# target, where its setup at SS keeps the repair's aim after about 30 ps for each cell. The reset and the
# scan inputs have the same window: flat timing held rst_n into a die port register by 0.0 ps and a scan
# input by 1.9 ps at FF in release 1.1, so they are timed here too, with scan_en free.
set eco_input_setup_cost 30
proc find_input_holds {skip} {
  global eco_port_hold_target eco_reference_allowance eco_reference_allowance_fast eco_hold_step \
    eco_hold_step_slow eco_input_setup_cost
  set input_hold {}
  unset_case_analysis [get_ports scan_en]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    foreach scene {fast slow} target [list [expr {$eco_port_hold_target + $eco_reference_allowance_fast}] \
        [expr {$eco_port_hold_target + $eco_reference_allowance}]] \
        step [list $eco_hold_step $eco_hold_step_slow] {
      foreach path [find_timing_paths -path_delay min -scene $scene -from $port -slack_max $target \
          -group_path_count 8 -endpoint_path_count 1] {
        set pin_name [get_full_name [get_property $path endpoint]]
        if {[dict exists $skip $pin_name] || [llength [get_ports -quiet $pin_name]]} continue
        if {[[[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getMaster] isBlock]} continue
        set hold [get_property $path slack]
        set cells [expr {int(ceil(($target - $hold) / $step))}]
        if {[dict exists $input_hold $pin_name]} {
          lassign [dict get $input_hold $pin_name] held_cells held_text
          if {$held_cells >= $cells} continue
        }
        dict set input_hold $pin_name [list $cells [format "hold %.1f ps at %s from %s" $hold \
          [dict get {fast FF slow SS} $scene] $name]]
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set input_edits {}
  dict for {pin_name entry} $input_hold {
    lassign $entry cells text
    set paths [find_timing_paths -path_delay max -scene slow -to [get_pins $pin_name]]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    if {$setup - $cells * $eco_input_setup_cost < 20} {
      puts [format "  %s: %s, setup %.1f ps, left as it is" $pin_name $text $setup]
      continue
    }
    dict set input_edits $pin_name $cells
    puts [format "  %s: %s, setup %.1f ps, %d delay cells" $pin_name $text $setup $cells]
  }
  return $input_edits
}
set input_edits [find_input_holds $edits]
puts "eco: [dict size $input_edits] input port registers to hold"

# Find the register pins short of hold
# Sign-off read 1.3 ps less hold than this session on the routed top, so every register and memory pin aims
# for 7 ps at FF, which leaves the 3 ps that the node must keep. Shift paths count too, with scan_en free.
# A pin whose setup at SS can't give up the delay keeps its hold and is listed.
set eco_register_hold_target 7
set eco_register_hold_floor 3
proc find_register_holds {skip} {
  global eco_register_hold_target eco_hold_step eco_input_setup_cost
  set register_hold {}
  unset_case_analysis [get_ports scan_en]
  foreach path [find_timing_paths -path_delay min -scene fast -slack_max $eco_register_hold_target \
      -group_path_count 5000 -endpoint_path_count 1] {
    set pin_name [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $pin_name]]} continue
    if {[dict exists $skip $pin_name]} continue
    if {[[[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getMaster] isBlock]} continue
    dict set register_hold $pin_name [get_property $path slack]
  }
  set_case_analysis 0 [get_ports scan_en]
  set register_edits {}
  dict for {pin_name hold} $register_hold {
    set cells [expr {int(ceil(($eco_register_hold_target - $hold) / $eco_hold_step))}]
    set paths [find_timing_paths -path_delay max -scene slow -to [get_pins $pin_name]]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    if {$setup - $cells * $eco_input_setup_cost < 20} {
      puts [format "  %s: hold %.1f ps at FF, setup %.1f ps, left as it is" $pin_name $hold $setup]
      continue
    }
    dict set register_edits $pin_name $cells
  }
  return $register_edits
}
set register_edits [find_register_holds [dict merge $edits $input_edits]]
puts "eco: [dict size $register_edits] register pins to hold"

# Put delay cells before register pins and after output port drivers
# Returns the nets whose wires must be laid again.
proc insert_hold_cells {pin_edits port_edits} {
  global eco_hold_cell dbu block
  set touched {}
  set count 0
  dict for {pin cells} $pin_edits {
    for {set i 0} {$i < $cells} {incr i} {
      set d_pin [get_pins $pin]
      set inst [[sta::sta_to_db_pin $d_pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -load_pins $d_pin -buffer_cell $eco_hold_cell -buffer_name eco_hold \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    lappend touched [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
  }
  dict for {name cells} $port_edits {
    set bterm [$block findBTerm $name]
    for {set i 0} {$i < $cells} {incr i} {
      set net [$bterm getNet]
      set driver [lsearch -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}
      }] ""]
      lassign [$driver getLocation] x y
      insert_buffer -net [$net getName] -buffer_cell $eco_hold_cell -buffer_name eco_hold_port \
        -net_name eco_hold_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
  }
  puts "eco: $count delay cells put in"
  return $touched
}

# Lay the wires of the touched nets and of every delay cell's nets again
proc route_touched {touched} {
  global block eco route_bottom_layer route_top_layer route_seed
  detailed_placement
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach inst [$block getInsts] {
    if {[string match eco_hold* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $route_seed -output_drc $eco/route_drc.rpt -verbose 1
  puts "router: [count_route_markers $eco/route_drc.rpt] markers left"
}

# Edit the netlist
# The touched nets lose their wires, so that the router lays them again from new guides.
remove_fillers
global_route -start_incremental
set removed_cells {}
dict for {pin edit} $edits {
  lappend removed_cells {*}[lindex $edit 0]
}
set touched {}
foreach name $removed_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
  }
}
if {[llength $removed_cells]} {
  remove_buffers {*}[lsort -unique $removed_cells]
}
puts "eco: [llength [lsort -unique $removed_cells]] buffers removed"
set edits_pins [dict map {pin edit} $edits { lindex $edit 1 }]
lappend touched {*}[insert_hold_cells [dict merge $edits_pins $input_edits $register_edits] $port_edits]

# Buffer input ports that reach logic directly
# The routed repair can join logic to an input port beside the port's buffer, and sign-off wants a buffer
# between every switching port and its logic. The logic's pins move behind a buffer of their own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend logic_pins [sta::db_to_sta_pin $iterm]
  }
  if {![llength $logic_pins]} continue
  lassign [[[sta::sta_to_db_pin [lindex $logic_pins 0]] getInst] getLocation] x y
  insert_buffer -load_pins $logic_pins -buffer_cell $eco_hold_cell -buffer_name eco_port -net_name eco_port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend touched [$net getName] [[[sta::sta_to_db_pin [lindex $logic_pins 0]] getNet] getName]
  puts "eco: [$bterm getName]: [llength $logic_pins] logic pins moved behind a buffer"
}
route_touched $touched

# Repair setup on the extracted wires
# A few paths inside the top still miss on weak buffers at slow slews. Hold and limit repair stay off, so
# the upstream paths keep the delay that was set above. Flat timing counts the input budgets from the mean
# clock arrival over every flop of the node, which lay 12 ps after the top's own at SS, so the top's paths
# aim for 20 ps.
# Sign-off's extraction timed an upstream input 21 ps slower than this session did, so the repair sees those
# inputs with 25 ps more outside delay, which is taken back after it.
set upstream_inputs [get_ports {up_in_hdr* up_in_data* up_out_credit}]
set upstream_outputs [get_ports {up_out_hdr* up_out_data* up_in_credit}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {575 + 25}] $upstream_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {575 + $eco_output_allowance}] $upstream_outputs
repair_routed_timing -rounds 2 -setup_margin 20 -skip_hold -skip_design \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed]
set_input_delay {*}[at_mean_arrival core_clk] -max 575 $upstream_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 575 $upstream_outputs

# Hold again on the written wires
# The routed repair and the router's passes lay the neighbours of the port wires again, and with them their
# coupling. On release 1.1 an upstream data wire laid again beside the clock port's wire gave it 8 fF more,
# which moved every clock arrival 13 ps later at FF, and an upstream input register that held by 31 ps at FF
# before the ECO held by 10.8 ps after it (4.7 ps at sign-off, 0.3 ps in flat timing). So the three hold
# finders run once more on a fresh extraction of the repaired wires, and their delay cells are routed in.
extract_routed_parasitics $eco/closing.spef
file delete $eco/closing.spef
puts "eco: closing round"
set closing_inputs [find_input_holds {}]
set closing_registers [find_register_holds $closing_inputs]
set closing_ports [find_output_holds]
puts "eco: closing round: [dict size $closing_inputs] input port registers, [dict size $closing_registers]\
  register pins and [dict size $closing_ports] output ports to hold"
if {[dict size $closing_inputs] || [dict size $closing_registers] || [dict size $closing_ports]} {
  global_route -start_incremental
  route_touched [insert_hold_cells [dict merge $closing_inputs $closing_registers] $closing_ports]
}
detailed_route -check_only -output_drc $eco/route_drc.rpt -verbose 0
puts "router: [count_route_markers $eco/route_drc.rpt] markers left after the repair"

# Recover thresholds by slack
extract_routed_parasitics $eco/recovery.spef
file delete $eco/recovery.spef
report_thresholds
recover_thresholds {SL-L L-R} $recovery_setup_target
report_thresholds

# Fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose
check_filled_rows
check_supplies

# Write before extraction, which drops the router's patches
write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco/final.v

# Count the wires beside the clock trunk on the final database
report_trunk_neighbours [clock_trunk_nets $trunk_gates] $trunk_layers

# Report both corners on the routed wires
extract_routed_parasitics $eco/final.spef
report_units "timing after the ECO, SS, func:"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# List the pins that hold by less than the floor
unset_case_analysis [get_ports scan_en]
foreach scene {fast slow} corner {FF SS} {
  set short [find_timing_paths -path_delay min -scene $scene -slack_max $eco_register_hold_floor \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $short {
    puts [format "  %s: hold %.1f ps at %s, func and shift" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $corner]
  }
  puts "eco: [llength $short] pins hold by less than $eco_register_hold_floor ps at $corner"
}
set_case_analysis 0 [get_ports scan_en]
report_clock_groups $clock_max_skew
report_hold_area
