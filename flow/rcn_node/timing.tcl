# rcn_node corners and reports

# Read the slow and fast corners
# Each corner takes the slice view written at that corner, and the memories their one typical view.
proc read_node_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(SLICE_VIEWS)/rcn_slice_slow.lib] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(SLICE_VIEWS)/rcn_slice_fast.lib] {
    read_liberty -corner fast $lib
  }
  set_dont_use [concat $::env(DONT_USE) {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}]
}

# Report setup by unit
# Endpoints are grouped by the unit that owns their register, the first level of the instance name.
proc unit_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  if {[regexp {^(u_slice\d|g_die_ingress\[\d\]\.u_ingress|g_die_egress\[\d\]\.u_egress|u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return "(port)"
}
proc report_units {title {path_count 5000}} {
  puts "$title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    dict lappend units [unit_of $end] [list $slack $start $end]
  }
  foreach unit [dict keys $units] {
    set paths [dict get $units $unit]
    set worst [lindex [lsort -real -index 0 $paths] 0]
    puts [format "  %-28s %5d failing ends, worst %7.1f ps from %s to %s" $unit [llength $paths] \
      [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  }
}

# Report clock arrival by sink group
# Arrival is taken midway between early and late, as the port budgets take it. The slices' own flops are not
# in this netlist: the view's insertion is added in report_clock_latency. The memories' clock pins must lie
# within the top flops' spread, widened by the limit.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
proc report_clock_groups {limit} {
  set groups {}
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match spare_flop_* $name]} {
      dict lappend groups "spare flops" [get_pins $name/CLK]
    } elseif {[string match SDFH* $cell] || [string match DFF* $cell]} {
      dict lappend groups "top flops" [get_pins $name/CLK]
    } elseif {$cell eq "fakeregfile_128x64"} {
      dict lappend groups "egress buffer" [get_pins $name/rclk] [get_pins $name/wclk]
    } elseif {$cell eq "fakeram_256x64"} {
      dict lappend groups "descriptor table" [get_pins $name/clk]
    } elseif {$cell eq "rcn_slice"} {
      dict lappend groups "slice clock pins" [get_pins $name/clk]
    }
  }
  foreach corner {slow fast} {
    set flops [lmap pin [dict get $groups "top flops"] {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    dict for {group pins} $groups {
      set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $corner}]]
      set early [lindex $arrivals 0]
      set late [lindex $arrivals end]
      puts [format "clock at %s: %-17s %6d pins %7.1f to %7.1f ps" $corner $group [llength $pins] $early $late]
      if {$group in {"egress buffer" "descriptor table"} && ($early < $low - $limit || $late > $high + $limit)} {
        error "$group clock pins at $corner lie outside the top flops' spread by more than $limit ps"
      }
    }
    with_output_to_variable text {report_clock_latency -scenes $corner -include_internal_latency -digits 1}
    puts $text
  }
}

# Report the hold cells' share of cell area
# Hold repair names its cells hold*, whatever their master. Spare cells are left out of the cell area.
proc report_hold_area {} {
  set hold 0.0
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match spare_* [$inst getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  puts [format "hold cells: %.1f um2 of %.1f um2 of cells (%.2f%%)" $hold $cells [expr {100 * $hold / $cells}]]
}

# Relax the upstream inputs' hold before routing
# Their 160 um port wires come out slower once routed and extracted than the estimates say, at FF too, and
# hold repair on the estimates filled the paths with delay cells that setup then lacked. Before routing,
# hold repair sees their early budget raised by a margin. The routed repair reads the constraints as they
# stand and adds what extracted hold still asks for.
proc relax_upstream_hold {margin} {
  set ports [get_ports {up_in_hdr* up_in_data* up_out_credit}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-25 + $margin}] $ports
  puts "upstream inputs: hold repair before routing sees [expr {-25 + $margin}] ps outside"
}

# Clock trunk
# Every net on the way from the clock port to the clock pin of each gate that matches a pattern, through
# buffers and inverters, with no gate between.
proc clock_trunk_nets {gate_patterns} {
  set block [ord::get_db_block]
  set trunk {}
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $gate_patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $net ni $trunk} {
      lappend trunk $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  if {![llength $trunk]} {
    error "no clock gate matches $gate_patterns"
  }
  return $trunk
}

# Wires beside the clock trunk
# Reads the routed wires of the database. A wire of another net runs beside the trunk where it lies on the
# same layer less than one track pitch from a trunk wire, edge to edge, along a stretch that both share; that
# is closer than the trunk's rule allows. Ends and corners that come that close without a shared stretch are
# counted apart, and so are the layers outside the rule's range, where the trunk reaches its pins. Returns
# the number of data nets that run beside the trunk on the rule's layers.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $rects
}
proc report_trunk_neighbours {trunk_nets rule_layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $rule_layers :] first last
  set levels [lmap name [list $first $last] {[$tech findLayer $name] getRoutingLevel}]
  set bucket 2000
  set trunk_names {}
  set cells {}
  foreach net $trunk_nets {
    dict set trunk_names [$net getName] 1
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      set reach [[$tech findLayer $layer] getPitch]
      for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
        for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
          dict lappend cells "$layer,$i,$j" [list $x0 $y0 $x1 $y1 [$net getName]]
        }
      }
    }
  }
  set beside {}
  set near 0
  set stubs 0
  foreach net [$block getNets] {
    if {[dict exists $trunk_names [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    set run 0
    set close 0
    set stub 0
    set where ""
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      set pitch [[$tech findLayer $layer] getPitch]
      set level [[$tech findLayer $layer] getRoutingLevel]
      set ruled [expr {$level >= [lindex $levels 0] && $level <= [lindex $levels 1]}]
      set seen {}
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          if {![dict exists $cells "$layer,$i,$j"]} continue
          foreach box [dict get $cells "$layer,$i,$j"] {
            if {$box in $seen} continue
            lappend seen $box
            lassign $box bx0 by0 bx1 by1 trunk
            set shared_x [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set shared_y [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$shared_x > 0 && -$shared_y < $pitch} {
              set length $shared_x
            } elseif {$shared_y > 0 && -$shared_x < $pitch} {
              set length $shared_y
            } elseif {-$shared_x < $pitch && -$shared_y < $pitch} {
              set length 0
            } else {
              continue
            }
            if {!$ruled} {
              set stub 1
            } elseif {$length > 0} {
              set run [expr {$run + $length}]
              set where [format "%s beside %s on %s at (%.2f, %.2f)" [$net getName] $trunk $layer \
                [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
            } else {
              set close 1
            }
          }
        }
      }
    }
    if {$run > 0} {
      lappend beside [list [$net getName] [$net getSigType] [expr {double($run) / $dbu}] $where]
    } elseif {$close} {
      incr near
    }
    incr stubs $stub
  }
  set data [lsearch -all -inline -not -index 1 $beside CLOCK]
  set length 0.0
  foreach entry $data {
    set length [expr {$length + [lindex $entry 2]}]
  }
  puts [format "clock trunk: %d nets; on %s %d data nets run beside them for %.1f um, %d clock nets beside them, %d\
    nets come as close at an end or corner only; on other layers, where the trunk meets its pins, %d nets" \
    [llength $trunk_nets] $rule_layers [llength $data] $length [expr {[llength $beside] - [llength $data]}] $near $stubs]
  foreach entry [lrange [lsort -real -decreasing -index 2 $beside] 0 9] {
    puts [format "  %.2f um: %s" [lindex $entry 2] [lindex $entry 3]]
  }
  return [llength $data]
}
