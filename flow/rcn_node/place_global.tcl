# rcn_node global placement and scan stitch

source flow/platform.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/rcn_node/settings.tcl
set results $::env(RESULTS_DIR)

read_timing_views
read_db $results/4_scan.odb
set ::scan_en_free 1
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Place for timing
global_placement -timing_driven -density $place_density

# Release the centre cut
# The legalizer's check counts a density-limited blockage as closed, so it goes once the cells are spread.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Give each tie load its own tie
repair_tie_fanout -separation 1.0

# Stitch the top's chains
# The top owns scan_in and scan_out 16 to 19; the lower bits pass straight to the slices. Flops go to the
# chains by x, so chain 16 serves the west quarter of the strip.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [lindex [$inst getLocation] 0]]
  }
}
set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$first_scan_chain + $index}]
  set members [chain_order [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]

  # End on a flop that no port feeds straight
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [port_fed [lindex $members $last]]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  # Link the flops from scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "scan_chain${chain}_[$flop getName]"]
  }

  # Hand scan_out to the last flop
  # The RTL ties these outputs low, through a buffer where synthesis gave them one; the buffer stays as the
  # port buffer and a bare tie is removed.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  set driver ""
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  set inputs {}
  if {$driver ne ""} {
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  }
  if {[llength $inputs] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $net
  } else {
    set tie_net $old_net
    $out_port connect $net
  }
  remove_unread_ties $tie_net
  puts "scan chain $chain: [llength $members] flops"
}

# Check the constraints on the stitched netlist
check_constraints
check_macros

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Write
write_db $results/5_gpl.odb
write_def $results/5_gpl.def
write_verilog $results/5_gpl.v
