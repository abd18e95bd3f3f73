# Scan chain stitch

# Give an output pin a net
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Tell whether a flop takes its data from a port
# Buffers between the port and D do not count as a stage.
proc port_fed {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Order one chain's flops
# The chain climbs the west half of its strip and comes back down the east half, in rows of 2.16 um
# that alternate direction, so it starts and ends near the pins on the south edge.
proc chain_order {flops} {
  set row_height [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 [lmap flop $flops {
    concat $flop [$flop getLocation]
  }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set rows {}
    foreach entry $side {
      dict lappend rows [expr {int([lindex $entry 2] / $row_height)}] $entry
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend order {*}[lmap entry $row {lindex $entry 0}]
    }
  }
  return $order
}

# Stitch the chains
# Flops go to the chains by x, so chain i serves the i-th strip from the west. A chain never ends on a
# flop that a port feeds straight, so that no input's first stage drives scan_out.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
  set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [chain_order [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [port_fed [lindex $members $last]]} {
      incr last -1
    }
    if {$last != [llength $members] - 1} {
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }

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
    # The port's old driver is the tie of the RTL, through a buffer where synthesis gave it one. The
    # buffer stays as the port buffer and takes the chain; a bare tie is removed.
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
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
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
}

# Remove a tie that nothing reads
proc remove_unread_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
