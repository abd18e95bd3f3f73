# rcn_node metal-only patch: ERR_CLEAR

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/rcn_node/settings.tcl
source flow/rcn_node/timing.tcl
set base $::env(BASE_DIR)
set patch $::env(PATCH_DIR)
set start_time [clock seconds]

read_node_corners
read_db $base/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $base/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the base nets that the change taps
# A write to ERR_CLEAR is a write in the access state to the address whose bits 11:3 match the counters'
# and whose bits 2:0 are all ones. The request registers have only an inverted output (QN). Each entry
# gives the net, its driver and the register pins that feed that driver, which the stage checks before it
# edits anything, so that a different base stops it.
set taps {
  access {_18862_ AND3x1_ASAP7_75t_R {{u_config.state[0]$_DFF_P_ QN}}}
  write {_18850_ INVx1_ASAP7_75t_R {{u_config.request_write$_DFF_P_ QN}}}
  address_high {_30883_ AND3x1_ASAP7_75t_R {{u_config.request_address[4]$_DFF_P_ QN}}}
  address_01_n {_33633_ OR2x2_ASAP7_75t_R {{u_config.request_address[0]$_DFF_P_ QN} {u_config.request_address[1]$_DFF_P_ QN}}}
  address_2_n {_12560_ SDFHx3_ASAP7_75t_L {}}
  reset {net976 BUFx4_ASAP7_75t_R {{u_reset.reset_n$_DFF_P_ QN}}}
  reset_n {net7080 BUFx6f_ASAP7_75t_R {}}
  done_next {_37320_ OR3x1_ASAP7_75t_R {}}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
foreach {role entry} $taps {
  lassign $entry name master feeds
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "patch: the base has no net $name ($role)" }
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} {
    error "patch: net $name ($role) is not driven by $master"
  }
  foreach feed $feeds {
    lassign $feed register pin
    set source [[[$block findInst $register] findITerm $pin] getNet]
    set found [expr {$source eq $net}]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $source} { set found 1 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driver_of [$iterm getNet]] ne ""} {
        set upstream [[driver_of [$iterm getNet]] getInst]
        foreach input [$upstream getITerms] {
          if {[$input isInputSignal] && [$input getNet] eq $source} { set found 1 }
        }
      }
    }
    if {!$found} { error "patch: net $name ($role) does not follow from $register/$pin" }
  }
  dict set tap_nets $role $net
  puts "patch: $role is net $name, driven by [[$driver getInst] getName] ($master)"
}
if {[[[$block findInst {u_config.request_address[2]$_DFF_P_}] findITerm QN] getNet] ne [dict get $tap_nets address_2_n]} {
  error "patch: net _12560_ is not request_address\[2\]'s QN"
}

# Find the counters' clear gates
# Each of the seven counters returns to zero through one gate that joins its own clear, decoded from the
# access term above, with the reset. Six are AO32 cells whose B pins take the active-high reset, and the
# duplicate counter's is an OA21 whose B pin takes the active-low one.
set clear_term [[[$block findInst _56071_] findITerm Y] getNet]
set or_gates {}
set and_gate ""
foreach iterm [$clear_term getITerms] {
  if {[$iterm isOutputSignal]} continue
  set gate [$iterm getInst]
  set cell [[$gate getMaster] getName]
  if {[string match AO32x* $cell]} {
    if {[[$gate findITerm B1] getNet] ni [list [dict get $tap_nets reset] [$block findNet net977]]} {
      error "patch: [$gate getName] does not take the reset on B1"
    }
    lappend or_gates $gate
  } elseif {[string match NAND2x* $cell]} {
    foreach load [[[$gate findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { set and_gate [$load getInst] }
    }
  } else {
    error "patch: unexpected load [$gate getName] ($cell) on the counters' clear term"
  }
}
if {[llength $or_gates] != 6 || $and_gate eq "" || ![string match OA21x* [[$and_gate getMaster] getName]] ||
    [[$and_gate findITerm B] getNet] ne [dict get $tap_nets reset_n]} {
  error "patch: the counters' clear gates are not six AO32 and one OA21"
}
puts "patch: clear gates [join [lmap gate $or_gates {$gate getName}]] and [$and_gate getName]"
set done_pin [[$block findInst {u_config.response_done$_DFF_P_}] findITerm D]
if {[$done_pin getNet] ne [dict get $tap_nets done_next]} {
  error "patch: response_done's D pin is not on [[dict get $tap_nets done_next] getName]"
}

# Take the nearest free spare of a kind
# A spare is free while its output has no net. The point is the mean of its input nets' drivers and its
# output net's loads.
set taken {}
proc nearest_spare {kind points} {
  global block taken
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match spare_${kind}_* [$inst getName]] || [$inst getName] in $taken} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "patch: no free $kind spare left" }
  lappend taken [$nearest getName]
  return $nearest
}
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_points {net} {
  lmap iterm [$net getITerms] { pin_point $iterm }
}

# Join a spare to its nets
# The spare and the tie net that it leaves lose dont_touch, and every net whose pins change is recorded.
set touched {}
set used {}
proc use_spare {kind inputs output} {
  global block touched used
  set points {}
  foreach {pin net} $inputs {
    set driver [driver_of $net]
    if {$driver ne ""} { lappend points [pin_point $driver] }
  }
  if {[llength [$output getITerms]] > 0} { lappend points {*}[net_points $output] }
  set spare [nearest_spare $kind $points]
  set tie [[$spare findITerm [lindex $inputs 0]] getNet]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  lappend touched [$tie getName]
  foreach {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend touched [$net getName]
  }
  [$spare findITerm Y] connect $output
  lappend touched [$output getName]
  lassign [$spare getLocation] x y
  puts [format "patch: %s at (%.3f, %.3f) drives %s" [$spare getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}] [$output getName]]
  lappend used [$spare getName]
  return $spare
}
proc move_pin {iterm net} {
  global touched
  lappend touched [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

# Edit the netlist
# The write to ERR_CLEAR is decoded as two active-low terms, the access and the address. An OAI22 with its
# B pins joined ORs their AND into the counters' reset and into the answer's done bit in one stage.
global_route -start_incremental
foreach name {eco_clear_access_n eco_clear_low eco_clear_address_n eco_clear_or_reset eco_dup_keep
    eco_done_next_n eco_done_next} {
  set new_net($name) [odb::dbNet_create $block $name]
}

# Move the loads onto the new nets
foreach gate $or_gates {
  move_pin [$gate findITerm B1] $new_net(eco_clear_or_reset)
  move_pin [$gate findITerm B2] $new_net(eco_clear_or_reset)
}
move_pin [$and_gate findITerm B] $new_net(eco_dup_keep)
move_pin $done_pin $new_net(eco_done_next)

# Join the spares from the loads back
# Each spare is taken near its input nets' drivers and its output net's loads, so the spares next to the
# counters' and the answer's gates are joined first and the decode follows them.
set access_n $new_net(eco_clear_access_n)
set address_n $new_net(eco_clear_address_n)
use_spare oai22 [list A1 $access_n A2 $address_n B1 [dict get $tap_nets reset_n] B2 [dict get $tap_nets reset_n]] \
  $new_net(eco_clear_or_reset)
use_spare inv [list A $new_net(eco_clear_or_reset)] $new_net(eco_dup_keep)
use_spare oai22 [list A1 $access_n A2 $address_n B1 $new_net(eco_done_next_n) B2 $new_net(eco_done_next_n)] \
  $new_net(eco_done_next)
use_spare inv [list A [dict get $tap_nets done_next]] $new_net(eco_done_next_n)
use_spare nand2 [list A [dict get $tap_nets address_high] B $new_net(eco_clear_low)] $address_n
use_spare nor2 [list A [dict get $tap_nets address_01_n] B [dict get $tap_nets address_2_n]] $new_net(eco_clear_low)
use_spare nand2 [list A [dict get $tap_nets access] B [dict get $tap_nets write]] $access_n

# Route the touched nets again
# Only the nets whose pins changed lose their wires. No cell moves, so there is no placement step.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "patch: [llength $used] spares used, [llength $touched] nets to route: [join $touched]"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -or_seed $route_seed -output_drc $patch/route_drc.rpt -verbose 1
puts "router: [count_route_markers $patch/route_drc.rpt] markers left"

# Check
global_connect
check_placement -verbose
check_supplies
check_filled_rows

# Write before extraction, which drops the router's patches
write_db $patch/final.odb
write_def $patch/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $patch/final.v
set file [open $patch/spares_used.txt w]
puts $file [join $used \n]
close $file

# Time the changed paths on the new wires
# Every path through a used spare is reported at both corners. In shift mode the counters' and the
# answer's registers take their scan input, so only hold with scan_en free adds paths.
extract_routed_parasitics $patch/final.spef
report_units "timing after the patch, SS, func:"
set through [lmap name $used { get_pins $name/Y }]
foreach scene {slow fast} {
  report_checks -path_delay max -through $through -scene $scene -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay min -through $through -scene $scene -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1
}
foreach name $used {
  foreach scene {slow fast} corner {SS FF} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $name/Y] -scene $scene] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene $scene] 0] slack]
    puts [format "patch: through %-18s %s setup %7.1f ps, hold %6.1f ps" $name $corner $setup $hold]
  }
}
report_checks -path_delay max -through $through -scene slow -digits 1 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
foreach scene {slow fast} corner {SS FF} {
  set hold [get_property [lindex [find_timing_paths -path_delay min -through $through -scene $scene] 0] slack]
  puts [format "patch: changed paths with scan_en free, %s hold %.1f ps" $corner $hold]
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "patch: stage took %d s" [expr {[clock seconds] - $start_time}]]
