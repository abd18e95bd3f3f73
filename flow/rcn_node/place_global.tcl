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

# Stitch the chains
# Every chain takes a share of the top's flops, so that no chain is much longer than the mean. Chains 0 to
# 15 leave their slice at its scan_out pin, pass through top flops and end at the node's scan_out port.
# Chains 16 to 19 hold top flops alone.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [lindex [$inst getLocation] 0]]
  }
}
set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]

# Find the slice pin behind each lower scan_out port
# Timing-driven placement may have buffered the way from the pin to the port.
set slice_pins {}
set port_drivers {}
for {set chain 0} {$chain < $first_scan_chain} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set pin ""
  set port_driver ""
  while {$net ne "NULL" && $pin eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    if {$port_driver eq ""} {
      set port_driver $driver
    }
    if {[string match {scan_out\[*} [[$driver getMTerm] getName]]} {
      set pin $driver
    } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {$pin eq ""} {
    error "scan_out\[$chain\] is not driven by a slice's scan_out pin"
  }
  dict set slice_pins $chain $pin
  dict set port_drivers $chain $port_driver
}

# Size the shares
# The slice's abstract does not tell its chain lengths, so the length is taken from the slice's stitch log
# (4,402 flops in four chains). A wrong figure only tilts the balance.
set slice_chain_flops 1100
set flop_count [llength $flops]
set slice_chains [dict size $slice_pins]
set chain_count [expr {$slice_chains + $scan_chains}]
set balanced [expr {($flop_count + $slice_chains * $slice_chain_flops + $chain_count - 1) / $chain_count}]
set slice_share [expr {max(0, min($balanced - $slice_chain_flops, $flop_count / $slice_chains))}]
set top_flops [expr {$flop_count - $slice_chains * $slice_share}]
set top_share [expr {($top_flops + $scan_chains - 1) / $scan_chains}]
puts "scan chains: $slice_share top flops after each slice chain, up to $top_share in each top chain"

# Give each chain its home
# A slice chain's home is its slice's scan_out pin, a top chain's home its own scan_out port. Cut in the
# order of the homes, the flops sorted by x give each chain one band of the strip, next to its home.
set homes {}
dict for {chain pin} $slice_pins {
  lappend homes [list $chain [[$pin getBBox] xMin] $slice_share]
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$first_scan_chain + $index}]
  set length [expr {max(0, min($top_share, $top_flops - $index * $top_share))}]
  lappend homes [list $chain [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin] $length]
}

# Cut the bands and stitch each chain
set start 0
foreach home [lsort -integer -index 1 $homes] {
  lassign $home chain home_x length
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Order a slice chain from its pin down to the port
  # The slice pins are on the north edge of the strip and the ports on the south edge, so the band is
  # taken in rows of 2.16 um from the north, each row in the other direction. The first row starts at the
  # side of the pin.
  if {$chain < $first_scan_chain} {
    set row_height [expr {2.16 * [$block getDbUnitsPerMicron]}]
    set rows {}
    set x_sum 0
    foreach flop $band {
      lassign [$flop getLocation] x y
      dict lappend rows [expr {int($y / $row_height)}] [list $flop $x]
      incr x_sum $x
    }
    set flip [expr {[llength $band] && $home_x > $x_sum / [llength $band]}]
    set members {}
    foreach key [lsort -integer -decreasing [dict keys $rows]] {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend members {*}[lmap entry $row {lindex $entry 0}]
    }
  } else {
    set members [chain_order $band]
  }

  # End on a flop that no port feeds straight
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [port_fed [lindex $members $last]]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  # Link the flops from scan_in or from the slice pin
  # A slice chain starts on a new net from the port's old driver, the slice pin or its buffer.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$chain < $first_scan_chain} {
    set pin [dict get $slice_pins $chain]
    set port_driver [dict get $port_drivers $chain]
    set port_net [$port_driver getNet]
    $port_driver disconnect
    set net [odb::dbNet_create $block "scan_chain${chain}_[[$pin getInst] getName]"]
    $port_driver connect $net
  } else {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $net
    }
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "scan_chain${chain}_[$flop getName]"]
  }

  # Hand a slice chain's scan_out to the last flop
  # The port leaves its old net, which its driver has left too. Placement gives it a port buffer.
  if {$chain < $first_scan_chain} {
    $out_port connect $net
    odb::dbNet_destroy $port_net
    puts "scan chain $chain: [llength $members] flops after [[$pin getInst] getName] [[$pin getMTerm] getName]"
    continue
  }

  # Hand a top chain's scan_out to the last flop
  # The RTL ties these outputs low, through a buffer where synthesis gave them one. The buffer stays as the
  # port buffer and a bare tie is removed.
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

# Place the spare cells
# They come after the stitch, so that no spare flop joins a chain.
source flow/spares.tcl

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
