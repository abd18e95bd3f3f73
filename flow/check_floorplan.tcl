# Floorplan and scan check

source flow/platform.tcl
set level $::env(CHECK_LEVEL)
source flow/$level/settings.tcl
read_physical_views $::env(MACROS)
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "MISS $text"
    incr ::misses
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# Targets
# Utilization may stray 2 points from 54%: snapping the core to the row and track grids, taps, ties and the
# sizing of timing-driven placement add up to about 1.5.
# The top's own area is the strip below the slices. Its descriptor macros stand at the ends of the strip,
# half B mirrored, and the egress buffer's five stand in pairs back to back from the west.
set targets [dict create rcn_slice {
  utilization 54.0 utilization_tolerance 2.0 chains 4 first_chain 0 top_layer M6 supply_layer M6
  orientations {MY R0 MY R0} min_corridor 15.0 pin_layers {M3 M5}
} rcn_node {
  utilization 54.0 utilization_tolerance 2.0 chains 4 first_chain 16 top_layer M7 supply_layer M9
  max_channel 12.0 descriptor_orientations {MY R0} buffer_orientations {MY R0 MY R0 MY}
  die_pin_layers {M5 M7} upstream_pin_layers {M7}
}]
set target [dict get $targets $level]

# Check the utilization of the level's own area
set core [$block getCoreArea]
set own_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcn_slice"} {
    set own_y1 [expr {min($own_y1, [[$inst getBBox] yMin])}]
  }
}
# Spare cells count in the utilization, and their own share is given beside it.
set used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[[$inst getBBox] yMin] >= $own_y1} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_used [expr {$spare_used + $area}]
  }
}
set own_area [expr {[um [$core dx]] * [um [expr {$own_y1 - [$core yMin]}]]}]
set utilization [expr {100 * $used / $own_area}]
result [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
  [format "utilization %.1f%% (target %.0f%% +/- %.0f), spare cells %.2f points of it" $utilization \
    [dict get $target utilization] [dict get $target utilization_tolerance] [expr {100 * $spare_used / $own_area}]]

if {$level eq "rcn_slice"} {
  # Check the macro columns
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
  }
  set macros [lsort -integer -index 2 [lsort -integer -index 1 $macros]]
  set columns [lsort -integer -unique [lmap entry $macros {lindex $entry 1}]]
  result [expr {[llength $macros] == 8 && [llength $columns] == 4}] \
    "[llength $macros] register files in [llength $columns] columns (8 in 4)"
  set column_boxes {}
  foreach x $columns orientation [dict get $target orientations] letter {A B C D} {
    set stack [lsearch -all -inline -integer -index 1 $macros $x]
    set orients [lsort -unique [lmap entry $stack {[lindex $entry 0] getOrient}]]
    result [expr {$orients eq $orientation && [llength $stack] == 2}] \
      "column $letter: [llength $stack] macros in $orients (2 in $orientation)"
    set lower [[lindex $stack 0 0] getBBox]
    set upper [[lindex $stack end 0] getBBox]
    result [expr {[$lower yMax] == [$upper yMin] && [$core yMax] - [$upper yMax] < 0.048 * $dbu}] \
      "column $letter: macros abut and reach the north core edge"
    lappend column_boxes [list [$lower xMin] [$lower yMin] [$upper xMax] [$upper yMax]]
  }

  # Check the corridors and edges
  if {[llength $column_boxes] == 4} {
    lassign $column_boxes a b c d
    set west [um [expr {[lindex $b 0] - [lindex $a 2]}]]
    set east [um [expr {[lindex $d 0] - [lindex $c 2]}]]
    result [expr {abs($west - $east) < 0.1 && min($west, $east) >= [dict get $target min_corridor]}] \
      [format "corridors %.2f and %.2f um (equal, at least %.0f)" $west $east [dict get $target min_corridor]]
    result [expr {[lindex $a 0] == [$core xMin] && [lindex $d 2] == [$core xMax] && [lindex $b 2] == [lindex $c 0]}] \
      "columns A and D flush with the core, B and C back to back"
  }

  # Check the keep-outs
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set row_faults 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach entry $macros {
      set macro [[lindex $entry 0] getBBox]
      if {[$box xMin] < [$macro xMax] + $halo_x && [$box xMax] > [$macro xMin] - $halo_x &&
          [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin] - $halo_y} {
        incr row_faults
      }
    }
  }
  result [expr {$row_faults == 0}] "no row within the macro halos ($row_faults rows)"
  set strips 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box getDX]] >= $hold_strip_width - 0.01} {
      incr strips
    }
  }
  result [expr {$strips >= [llength $macros]}] "$strips hold-buffer strips beside [llength $macros] pin edges"

  # Check the pins
  set die [$block getDieArea]
  set pins {}
  set layer_faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $target pin_layers] || [$box yMin] != [$die yMin]} {
          lappend layer_faults [$bterm getName]
        }
        lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  result [expr {![llength $layer_faults]}] \
    "[llength $pins] pins on the south edge on [dict get $target pin_layers] ([llength $layer_faults] elsewhere)"
  set order [lmap entry [lsort -integer -index 1 $pins] {lindex $entry 0}]
  set previous -1
  set element_order 1
  foreach name $order {
    if {[regexp {^(xin|red)_data\[(\d+)\]$} $name -> bus bit]} {
      set element [expr {$bit / 16}]
      if {$element < $previous} {
        set element_order 0
      }
      set previous $element
    } elseif {$previous != 7} {
      set element_order 0
    }
  }
  result $element_order "data pins in element order, control and clock between elements 7 and 8"
  set clock_x [lindex [lsearch -inline -index 0 $pins clk] 1]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  result [expr {abs($clock_x - $middle) < $dbu}] [format "clk %.2f um from the middle of the south edge" [um [expr {abs($clock_x - $middle)}]]]
} else {
  # Check the slices and channels
  # The four slices stand in a row from the west in orientation N, flush with the north core edge, with plain
  # channels between them.
  set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rcn_slice"} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  set names [lmap entry $slices {[lindex $entry 0] getName}]
  set orients [lsort -unique [lmap entry $slices {[lindex $entry 0] getOrient}]]
  set bottoms [lsort -unique [lmap entry $slices {[[lindex $entry 0] getBBox] yMin}]]
  result [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3} && $orients eq "R0" && $bottoms eq [$core yMax]}] \
    "slices [join $names { }] in a row, orientation $orients, standing on the strip"
  set channels {}
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set gap [expr {[[[lindex $right 0] getBBox] xMin] - [[[lindex $left 0] getBBox] xMax]}]
    lappend channels [um $gap]
  }
  result [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$channels] <= [dict get $target max_channel]}] \
    "channels [join [lmap width $channels {format %.2f $width}] {, }] um (at most [dict get $target max_channel])"
  set channel_rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $own_y1} {
      incr channel_rows
    }
  }
  result [expr {$channel_rows == 0}] "no row above the strip ($channel_rows)"

  # Check the memories
  set macros {}
  foreach master {fakeram_256x64 fakeregfile_128x64} key {descriptor_orientations buffer_orientations} {
    set placed [lsort -integer -index 1 [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      list $inst [[$inst getBBox] xMin]
    }]]
    set orients [lmap entry $placed {[lindex $entry 0] getOrient}]
    result [expr {$orients eq [dict get $target $key]}] "$master from the west: $orients ([dict get $target $key])"
    foreach entry $placed {
      lappend macros $entry
    }
  }

  # Check the keep-outs
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set row_faults 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach entry $macros {
      set macro [[lindex $entry 0] getBBox]
      if {[$box xMin] < [$macro xMax] + $halo_x && [$box xMax] > [$macro xMin] - $halo_x &&
          [$box yMin] < [$macro yMax] + $halo_y && [$box yMax] > [$macro yMin] - $halo_y} {
        incr row_faults
      }
    }
  }
  result [expr {$row_faults == 0}] "no row within the memory halos ($row_faults rows)"

  # Check the pins
  # Die ports on the south edge in port order, the upstream pair on the north edge with clk at its middle,
  # and reset and scan on the south edge outside the die ports.
  set die [$block getDieArea]
  set south {}
  set north {}
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^(up_|clk$)} $name]} {
          lappend north [list $name $x]
          set good [expr {[$box yMax] == [$die yMax] && $layer in [dict get $target upstream_pin_layers]}]
        } elseif {[regexp {^d(\d)_} $name]} {
          lappend south [list $name $x]
          set good [expr {[$box yMin] == [$die yMin] && $layer in [dict get $target die_pin_layers]}]
        } else {
          lappend south [list $name $x]
          set good [expr {[$box yMin] == [$die yMin]}]
        }
        if {!$good} {
          lappend faults $name
        }
      }
    }
  }
  result [expr {![llength $faults]}] \
    "[llength $north] pins on the north edge, [llength $south] on the south edge ([llength $faults] elsewhere or on other layers)"
  set order [lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}]
  set previous -1
  set in_order 1
  set side west
  foreach name $order {
    if {[regexp {^d(\d)_} $name -> port]} {
      if {$port < $previous || $side eq "east"} {
        set in_order 0
      }
      set previous $port
      set side ports
    } elseif {$side eq "ports"} {
      set side east
    }
  }
  result $in_order "die ports in port order from the west, reset and scan outside them"
  set clock_x [lindex [lsearch -inline -index 0 $north clk] 1]
  set north_x [lmap entry $north {lindex $entry 1}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set span_middle [expr {([tcl::mathfunc::min {*}$north_x] + [tcl::mathfunc::max {*}$north_x]) / 2}]
  result [expr {abs($clock_x - $middle) < $dbu && abs($span_middle - $middle) < $dbu}] \
    [format "clk %.2f um and the upstream pair %.2f um from the middle of the north edge" \
      [um [expr {abs($clock_x - $middle)}]] [um [expr {abs($span_middle - $middle)}]]]
}

# Trace the scan chains
# A chain runs from scan_in[i] through SI and QN, across any buffers that repair put in, to scan_out[i].
proc next_in_chain {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return {}
}
# Tell whether a port drives a net, straight or through buffers
proc fed_by_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [lsearch -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}
    }] ""]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find where each chain's own flops begin
# A chain of the level starts at its scan_in port. At the node, chains 0 to 15 first pass through a slice,
# scan_in[4s + j] into pin scan_in[j] of u_slice<s>, and go on through the top's flops from its scan_out[j].
proc chain_start {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return ""
  }
  if {$chain >= [dict get $::target first_chain]} {
    return [$port getNet]
  }
  set slice [$block findInst "u_slice[expr {$chain / 4}]"]
  if {$slice eq "NULL"} {
    return ""
  }
  set index [expr {$chain % 4}]
  set slice_in [$slice findITerm "scan_in\[$index\]"]
  if {$slice_in eq "NULL" || [$slice_in getNet] eq "NULL" || ![fed_by_port [$slice_in getNet]]} {
    return ""
  }
  set slice_out [$slice findITerm "scan_out\[$index\]"]
  if {$slice_out eq "NULL"} {
    return ""
  }
  return [$slice_out getNet]
}

set on_chains 0
set chains_found 0
set first_chain [dict get $target first_chain]
set chain_count [expr {$first_chain + [dict get $target chains]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [chain_start $chain]
  if {$net eq "" || $net eq "NULL"} {
    result 0 "scan chain $chain has no scan_in"
    continue
  }
  set length 0
  set last ""
  while {1} {
    set step [next_in_chain $net]
    if {[lindex $step 0] ne "flop"} break
    set last [lindex $step 1]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 1000000} break
  }
  set ends [expr {[lindex $step 0] eq "port" && [lindex $step 1] eq "scan_out\[$chain\]"}]
  set port_fed [expr {$last ne "" && [fed_by_port [[$last findITerm D] getNet]]}]
  result [expr {$ends && !$port_fed}] "scan chain $chain: $length flops to [lindex $step 1], last stage not fed by a port"
  incr on_chains $length
  incr chains_found $ends
}
# Spare flops stay off the chains
# Each is a plain DFFHQN named spare_flop_<n>, so it holds no scan pin and counts apart from the scan flops.
set flops 0
set plain_flops 0
set spare_flops 0
set scan_spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set spare [string match spare_flop_* [$inst getName]]
  if {[string match SDFH* $master]} {
    if {$spare} {
      incr scan_spares
    } else {
      incr flops
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    if {$spare && [string match DFFHQN* $master]} {
      incr spare_flops
    } else {
      incr plain_flops
    }
  }
}
result [expr {$chains_found == $chain_count && $on_chains == $flops && $plain_flops == 0}] \
  "$chains_found chains hold $on_chains of $flops scan flops, $plain_flops flops without scan"
result [expr {$spare_flops > 0 && $scan_spares == 0}] \
  "$spare_flops spare flops off the chains, $scan_spares spare flops with scan"

# Check the routing layers
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$high_wires == 0 && $supply_layers eq [dict get $target supply_layer]}] \
  "no signal wire above [dict get $target top_layer] ($high_wires), supply pins on $supply_layers"
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
set settings_level [expr {max([[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel], [[[ord::get_db_tech] findLayer $clock_top] getRoutingLevel])}]
result [expr {$settings_level <= $top_level && $core_utilization == [dict get $target utilization] / 100 && $scan_chains == [dict get $target chains]}] \
  "settings: routing up to $signal_top and $clock_top, utilization $core_utilization, $scan_chains chains"

# Verdict
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all passed"
