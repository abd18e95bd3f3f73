# Threshold recovery

# Swap cells to their higher-threshold twins where setup slack allows
# The three thresholds share one footprint and pin layout, so a swap keeps the routed wires. Cells on a clock
# net, flops among them, spares and cells under dont_touch keep their threshold, since a clock pin's load moves
# the tree's arrivals. Candidates go in order of their slack at the slow corner, and a swap is taken back at once
# if it leaves the cell's worst path under the target, or a path through a driver or load of the cell under the
# target and slower than before. Hold can only gain, since every swap slows a data cell.
proc vt_twin {master_name from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" twin]} { return "" }
  return $twin
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { return $vt }
  return ""
}

proc vt_candidates {from} {
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {[vt_of [$master getName]] ne $from} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]]} { set on_clock 1 }
    }
    if {$on_clock} continue
    lappend candidates $inst
  }
  return $candidates
}

proc inst_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Slack around a cell
# A swap changes the load of each driver of the cell, and the slew that its loads take as the worst of their
# inputs, so it can also slow paths that pass a driver or a load and not the cell. Input ports count as drivers.
proc neighbour_slacks {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set port [get_ports -quiet [$bterm getName]]
      if {![llength $port]} continue
      set slack [get_property $port slack_max]
      if {[string is double -strict $slack]} { lappend slacks $port $slack }
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set pin [sta::db_to_sta_pin $driver]
      if {$pin eq "NULL"} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} { lappend slacks $pin $slack }
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      foreach output [[$load getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $output]
        if {$pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { lappend slacks $pin $slack }
      }
    }
  }
  return $slacks
}

proc neighbours_lost {slacks target} {
  foreach {pin before} $slacks {
    set after [get_property $pin slack_max]
    if {$after < $target && $after < $before - 0.01} { return 1 }
  }
  return 0
}

proc swap_master {inst master_name} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "threshold recovery: no master $master_name" }
  replace_cell [$inst getName] $master_name
}

proc recover_thresholds {steps target} {
  set total 0
  foreach step $steps {
    lassign [split $step -] from to
    set ranked {}
    foreach inst [vt_candidates $from] {
      set slack [inst_setup_slack $inst]
      if {$slack < $target} continue
      set twin [vt_twin [[$inst getMaster] getName] $from $to]
      if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
      lappend ranked [list $inst $twin $slack]
    }
    set kept 0
    set undone 0
    foreach entry [lsort -real -decreasing -index 2 $ranked] {
      lassign $entry inst twin
      set name [[$inst getMaster] getName]
      set neighbours [neighbour_slacks $inst]
      swap_master $inst $twin
      if {[inst_setup_slack $inst] < $target || [neighbours_lost $neighbours $target]} {
        swap_master $inst $name
        incr undone
      } else {
        incr kept
      }
    }
    incr total $kept
    puts [format "threshold recovery: %s to %s, %d candidates above %.0f ps, %d swapped, %d kept back, worst setup %.1f ps" \
      $from $to [llength $ranked] $target $kept $undone [worst_setup_ps]]
  }
  return $total
}

proc worst_setup_ps {} {
  return [sta::worst_slack -max]
}
