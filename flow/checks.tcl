# Flow checks

# Read constraints strictly
# Every object query in the SDC must match something, so a renamed port or cell stops the run
# instead of leaving its constraint out.
proc read_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::strict::QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict::$query ::$query
  }
  if {$failed} {
    error "$sdc_file: $message"
  }
}
namespace eval ::strict {}

# Stop on unconstrained paths
# Only the lines of check_setup itself count, not notes that the timer prints while it runs.
proc check_constraints {} {
  with_output_to_variable findings {check_setup -verbose}

  # Spare flops of the top wait for a leaf net until the tree stands, so they alone may be unclocked.
  set spares 0
  set kept {}
  set skip 0
  foreach line [split $findings \n] {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register} $line]} {
      set skip 1
      set held $line
      set listed {}
      continue
    }
    if {$skip && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend listed $pin
      continue
    }
    if {$skip} {
      set skip 0
      if {[llength [lsearch -all -inline -not -glob $listed spare_flop_*/CLK]]} {
        lappend kept $held {*}[lmap pin $listed { string cat "  " $pin }]
      } else {
        set spares [llength $listed]
      }
    }
    lappend kept $line
  }
  if {$skip && [llength [lsearch -all -inline -not -glob $listed spare_flop_*/CLK]]} {
    lappend kept $held {*}[lmap pin $listed { string cat "  " $pin }]
  } elseif {$skip} {
    set spares [llength $listed]
  }
  set findings [join $kept \n]
  if {$spares} {
    puts "check_setup: $spares spare flops not yet clocked"
  }
  if {[regexp -line {^Warning: .*} $findings]} {
    puts $findings
    error "check_setup found gaps in the constraints"
  }
  puts "check_setup: clean"
}

# Stop on misplaced macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach coordinate [lrange $corners 0 1] {
      if {$coordinate % $grid} {
        error "macro $name is off the manufacturing grid"
      }
    }
    foreach {other box_other} $boxes {
      lassign $box_other x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed inside the core, none overlapping"
}

# Stop on unconnected supplies
# Before legalization the cells stand off their rails, so the grid is then checked as at the floorplan.
proc check_supplies {{floorplanning 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin connected, grid of VDD and VSS whole"
}

# Stop on an unbuffered scan enable
# The tree is followed from the port through buffers and inverters down to the SE pins of every scan flop
# and clock gate.
proc check_enable_tree {port limit} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  set reached 0
  set widest 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$reached < $flops || $widest > $limit} {
    error "$port reaches $reached SE pins for $flops scan flops, widest net $widest loads (at most $limit)"
  }
  puts "$port: tree to $reached SE pins, no net over $widest loads"
}

# Stop on macros clocked outside the flops' spread
# Latency is taken midway between early and late arrival, at each corner, as signoff takes it. A macro
# clock pin may stray from the flops' range by the tree's skew limit at most.
proc check_macro_clocks {pin_names limit} {
  set flops {}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach name $pin_names {
        lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
      }
    } elseif {[string match SDFH* [$master getName]]} {
      lappend flops [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    }
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set flop_latencies [lmap pin $flops {clock_latency $pin $corner}]
    set low [tcl::mathfunc::min {*}$flop_latencies]
    set high [tcl::mathfunc::max {*}$flop_latencies]
    set macro_latencies [lmap pin $macro_pins {clock_latency $pin $corner}]
    set early [tcl::mathfunc::min {*}$macro_latencies]
    set late [tcl::mathfunc::max {*}$macro_latencies]
    puts [format "clock latency at %s: flops %.1f to %.1f ps, macro clock pins %.1f to %.1f ps" \
      $corner $low $high $early $late]
    if {$early < $low - $limit || $late > $high + $limit} {
      error "macro clock pins at $corner lie outside the flops' spread by more than $limit ps"
    }
  }
}
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Stop on unfilled rows
# With a legal placement, cells and rows cover the same area exactly when no site is left empty.
proc check_filled_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
  if {$empty > 0.001} {
    error [format "rows hold %.3f um2 of empty sites" $empty]
  }
  puts [format "rows: all %d filled" [llength [$block getRows]]]
}
