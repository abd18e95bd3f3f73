# Strip cut counts

source flow/platform.tcl
source flow/rcn_node/settings.tcl
set results $::env(RESULTS_DIR)
set stage $::env(CUT_STAGE)

read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Find the strip and the cuts
# A cut runs up the strip at the middle of each channel between slices, and between the pins of each two
# neighbouring dies. The strip ends where the slices stand.
set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  list $inst [[$inst getBBox] xMin]
}]]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
set core [$block getCoreArea]
set strip_y0 [$core yMin]
set strip_y1 [[[lindex $slices 0 0] getBBox] yMin]
set cuts {}
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] name {west centre east} {
  lappend cuts $name [expr {([[[lindex $left 0] getBBox] xMax] + [[[lindex $right 0] getBBox] xMin]) / 2}]
}

# Add a cut between the pins of neighbouring dies
set die_spans {}
foreach bterm [$block getBTerms] {
  if {![regexp {^d([0-3])_} [$bterm getName] -> die]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[dict exists $die_spans $die]} {
    lassign [dict get $die_spans $die] low high
    dict set die_spans $die [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  } else {
    dict set die_spans $die [list $x $x]
  }
}
# A die cut within 2 um of a channel cut is the same cut.
foreach die {0 1 2} {
  set x [expr {([lindex [dict get $die_spans $die] 1] + [lindex [dict get $die_spans [expr {$die + 1}]] 0]) / 2}]
  set near 0
  foreach {name cut_x} $cuts {
    if {abs($cut_x - $x) < 2 * [$block getDbUnitsPerMicron]} {
      set near 1
    }
  }
  if {!$near} {
    lappend cuts "dies$die[expr {$die + 1}]" $x
  }
}
set cuts [join [lsort -integer -index 1 [lmap {name x} $cuts {list $name $x}]]]

# Count the tracks across each cut
# Horizontal tracks of the signal layers within the strip, less those that a memory closes or a rail or
# strap covers where it meets the cut.
set layers {}
foreach name {M2 M4 M6} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set ys {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lassign [$grid getGridPatternY $pattern] origin count step
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$origin + $index * $step}]
      if {$y >= $strip_y0 && $y < $strip_y1} {
        lappend ys $y
      }
    }
  }
  dict set layers $name [lsort -integer -unique $ys]
}
set closed_layers {M1 M2 M3 M4}

# Find the supply shapes on the counted layers
# A track under a rail or strap where it meets the cut is not usable.
set supply_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {![dict exists $layers $name]} continue
      dict lappend supply_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set tracks {}
foreach {cut x} $cuts {
  foreach {name ys} $layers {
    set free 0
    set supplies {}
    if {[dict exists $supply_boxes $name]} {
      foreach box [dict get $supply_boxes $name] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x1 >= $x} {
          lappend supplies [list $y0 $y1]
        }
      }
    }
    foreach y $ys {
      set open 1
      foreach span $supplies {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          set open 0
          break
        }
      }
      if {!$open} continue
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq $slice_master || $name ni $closed_layers} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
          set open 0
          break
        }
      }
      incr free $open
    }
    dict set tracks $cut $name $free
  }
}

# Count the wires across each cut
# A net counts once at a cut for each horizontal route guide that spans the cut within the strip.
set wires {}
foreach {cut x} $cuts {
  foreach name [concat [dict keys $layers] nets] {
    dict set wires $cut/$name 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set crossed {}
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $layers $name]} continue
    set box [$guide getBox]
    if {[$box yMin] >= $strip_y1} continue
    foreach {cut x} $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict incr wires $cut/$name
        dict set crossed $cut 1
      }
    }
  }
  foreach cut [dict keys $crossed] {
    dict incr wires $cut/nets
  }
}
if {[dict get $wires centre/nets] == 0} {
  error "no route guides read from $stage"
}

# Report
# The guides of a net can stack on one layer where they widen around pins, so the nets are the count of
# wires, and the guides on each layer show where they run.
puts [format "cut counts on %s: strip %.2f um tall" $stage [um [expr {$strip_y1 - $strip_y0}]]]
puts [format "%-7s %8s %7s %7s   %-22s %-22s" cut x wires tracks "tracks M2 / M4 / M6" "guides M2 / M4 / M6"]
foreach {cut x} $cuts {
  set free 0
  foreach name [dict keys $layers] {
    incr free [dict get $tracks $cut $name]
  }
  set nets [dict get $wires $cut/nets]
  puts [format "%-7s %8.2f %7d %7d   %5d / %5d / %5d    %5d / %5d / %5d    %3.0f%% of tracks" $cut [um $x] $nets $free \
    [dict get $tracks $cut M2] [dict get $tracks $cut M4] [dict get $tracks $cut M6] \
    [dict get $wires $cut/M2] [dict get $wires $cut/M4] [dict get $wires $cut/M6] [expr {100.0 * $nets / $free}]]
}
