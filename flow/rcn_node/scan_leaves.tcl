# Scan chain order by clock leaf

# Find where a chain's top flops begin
# A chain that enters a slice at scan_in goes on from the slice's scan_out pin of the same bit.
proc chain_head {chain} {
  set port_net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set frontier [list $port_net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^scan_in(\[\d+\])$} [[$iterm getMTerm] getName] -> bit]} {
        return [[$inst findITerm "scan_out$bit"] getNet]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $port_net
}

# Follow a chain from its head
# Buffers that repair put on the chain are passed over.
proc chain_flops {net} {
  set flops {}
  while {1} {
    set frontier [list $net]
    set next ""
    while {[llength $frontier] && $next eq ""} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Find what reads the last flop for scan_out
# The port hangs on the last QN net, straight or through its port buffer. The walk back stops at a net
# that feeds anything else: repair can put one buffer on a flop's functional loads and the port together,
# and that buffer must stay on the flop.
proc chain_tail {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set reader $port
  while {1} {
    set driver ""
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$driver eq "" || $readers != 1 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $reader
    }
    set reader [$driver findITerm A]
    set net [$reader getNet]
  }
}

# Remove buffers that drive nothing
# Spare buffers drive nothing by design and stay.
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Order each chain by clock leaf
# Each chain keeps its flops and visits them leaf by leaf, in the order in which it first reached each
# leaf, and within a leaf in its old order. Only the steps between leaves then cross the tree's skew.
# The chains below first_chain start in a slice, and only their top part after the slice is ordered.
proc order_chains_by_leaf {first_chain chain_count} {
  for {set chain 0} {$chain < $first_chain + $chain_count} {incr chain} {
    set head [chain_head $chain]
    set flops [chain_flops $head]
    set tail [chain_tail $chain]
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves]]

    # End on a flop that no port feeds straight
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [port_fed [lindex $order $last]]} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    # Link the flops in the new order
    set net $head
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    puts "scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves"
  }
  puts "scan chains: [remove_idle_buffers] idle buffers removed"
}
