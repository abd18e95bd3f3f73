# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Size one group
# A group holds one spare of each kind side by side in a row, the low tie first, since it ties the others.
set group_masters [concat [list tielo $spare_tie_low] $spare_kinds]
set group_width 0
set group_area 0.0
dict for {kind name} $group_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  dict set group_masters $kind $master
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count the groups from the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set wanted [expr {max(1, round($spare_area_share * $cell_area / $group_area))}]

# Set the grid pitch from the row area
# A point of a square tile of pitch p lies at most p from the tile's centre, counted along x and y. A group
# may stand an eighth of a pitch off its node in each direction, and its kinds spread half its width either
# side, so the pitch is held to (reach - half a group) / 1.25.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set pitch [expr {min(($spare_reach - $group_width / 2.0 / $dbu) / 1.25, sqrt($row_area / $wanted))}]
puts [format "spares: %d groups of %.3f um2 for %.1f um2 of cells, grid pitch %.2f um over %.0f um2 of rows" \
  $wanted $group_area $cell_area $pitch $row_area]

# Find the areas kept free
# Hard blockages take no spare. Soft ones without a density limit (hold strips, pin corridors) take one
# only where a node finds no other row near it, since a few logic cells end up there too.
set blocked {}
set kept {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    lappend blocked $corners
  } elseif {[$blockage getMaxDensity] == 0} {
    lappend kept $corners
  }
}
proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Map how full each row is
# Global placement leaves cells off the rows, so each cell counts in the slot of the row under its centre.
# A slot is one group wide.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_by_index {}
foreach row [$block getRows] {
  dict lappend rows_by_index [expr {([[$row getBBox] yMin] - [$core yMin]) / $row_height}] $row
}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
  dict incr fill [list $index [expr {($x - [$core xMin]) / $group_width}]] [$master getWidth]
}

# Find the emptiest slot near a point
# Emptiness counts first and nearness breaks ties.
proc best_slot {x y window avoid} {
  global core row_height rows_by_index group_width taken fill
  set best ""
  set best_score 0
  set first [expr {max(0, ($y - $window - [$core yMin]) / $row_height)}]
  set last [expr {($y + $window - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $rows_by_index $index]} continue
    foreach row [dict get $rows_by_index $index] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set row_first [expr {([$box xMin] - [$core xMin] + $group_width - 1) / $group_width}]
      set row_last [expr {([$box xMax] - [$core xMin]) / $group_width - 1}]
      set slot_first [expr {max(($x - $window - [$core xMin]) / $group_width, $row_first)}]
      set slot_last [expr {min(($x + $window - [$core xMin]) / $group_width, $row_last)}]
      for {set slot $slot_first} {$slot <= $slot_last} {incr slot} {
        set x0 [expr {[$core xMin] + $slot * $group_width}]
        set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x0 + $group_width > [$box xMax]} continue
        if {[dict exists $taken [list $index $slot]]} continue
        if {[overlaps $avoid $x0 [$box yMin] [expr {$x0 + $group_width}] [$box yMax]]} continue
        set used 0
        if {[dict exists $fill [list $index $slot]]} {
          set used [dict get $fill [list $index $slot]]
        }
        set distance [expr {abs($x0 + $group_width / 2 - $x) + abs([$box yMin] - $y)}]
        set score [expr {double($used) / $group_width + 0.5 * $distance / $window}]
        if {$best eq "" || $score < $best_score} {
          set best [list $row $x0 $index $slot]
          set best_score $score
        }
      }
    }
  }
  return $best
}
# Choose a slot near each grid node
# The grid tiles the rows' extent, so no edge is more than half a pitch from a node. A group stands within an
# eighth of a pitch of its node. A node beside a macro or a kept area may find no slot so near, and then
# looks as far as half a pitch, in a kept area last. A node with no row that near lies over a macro and
# takes no group.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set grid_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set grid_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set grid_dx [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]] - $grid_x0}]
set grid_dy [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]] - $grid_y0}]
set columns [expr {max(1, round($grid_dx / ($pitch * $dbu)))}]
set lines [expr {max(1, round($grid_dy / ($pitch * $dbu)))}]
set taken {}
set slots {}
set in_kept 0
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$grid_y0 + round(($line + 0.5) * $grid_dy / $lines)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$grid_x0 + round(($column + 0.5) * $grid_dx / $columns)}]
    set best [best_slot $x $y [expr {round($pitch * $dbu / 8)}] [concat $blocked $kept]]
    if {$best eq ""} {
      set best [best_slot $x $y [expr {round($pitch * $dbu / 2)}] [concat $blocked $kept]]
    }
    if {$best eq ""} {
      set best [best_slot $x $y [expr {round($pitch * $dbu / 2)}] $blocked]
    }
    if {$best eq ""} continue
    lassign $best row x0
    set box [$row getBBox]
    if {[overlaps $kept $x0 [$box yMin] [expr {$x0 + $group_width}] [$box yMax]]} {
      incr in_kept
    }
    lappend slots [lrange $best 0 1]
    dict set taken [lrange $best 2 3] 1
  }
}
puts [format "spares: grid of %d by %d nodes, %d of them over rows, %d in a kept area" \
  $columns $lines [llength $slots] $in_kept]

# Find each spare flop's clock net
# With spare_clock at port, every spare flop hangs on the clock port's net. With nearest, it takes the clock
# net of the nearest flop of the level, so that it joins a branch that the tree builds anyway. With leaf, its
# clock pin stays open here, and the clock tree stage joins it to a leaf net once the tree stands.
set port_net [[$block findBTerm $spare_clock_port] getNet]
set flop_clocks {}
if {$spare_clock eq "nearest"} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flop_clocks [concat [$inst getLocation] [list [[$inst findITerm CLK] getNet]]]
  }
}
proc spare_clock_net {x y} {
  global port_net flop_clocks
  set nearest $port_net
  set nearest_distance ""
  foreach entry $flop_clocks {
    lassign $entry flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Place the groups
# Logic spares and ties keep dont_touch, so that repair neither removes nor resizes them. The flops stay
# free of it, because the tree builder must connect their clock pins, and they hang on a clock net now.
set number 0
foreach slot $slots {
  lassign $slot row x
  set clock_net [spare_clock_net $x [[$row getBBox] yMin]]
  set tie_net [odb::dbNet_create $block spare_tie_$number]
  dict for {kind master} $group_masters {
    set inst [odb::dbInst_create $block $master spare_${kind}_$number]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$spare_clock ne "leaf"} {
          $iterm connect $clock_net
        }
      } else {
        $iterm connect $tie_net
      }
    }
    if {$kind eq "tielo"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr number
}
global_connect
puts [format "spares: %d groups placed, %.2f%% of cell area" $number \
  [expr {100 * $number * $group_area / $cell_area}]]
