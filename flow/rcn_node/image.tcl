# rcn_node pictures

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IMAGE_DEF)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# Mark the spare cells
# Wires, fill and the other logic cells are left out, so that the spares stand out among the buffers and taps.
set spare_options {}
if {[info exists ::env(IMAGE_SPARES)]} {
  select -type Inst -name spare_* -highlight 0
  foreach option {Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/Physical/Fill cell}} {
    lappend spare_options -display_option [list $option false]
  }
}

# Mark the used spares and the nets on their pins
# A spare is used once its output pin has a net. Only focused nets are drawn, so the patch's wires stand
# alone, and the other logic cells are left out as for the spares.
set wires [info exists ::env(IMAGE_ROUTED)]
if {[info exists ::env(IMAGE_PATCH)]} {
  set patch_nets {}
  set groups {}
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_[0-9]+$} $name -> kind] || $kind eq "tielo"} continue
    switch $kind {
      flop {set output QN}
      tiehi {set output H}
      default {set output Y}
    }
    if {[[$inst findITerm $output] getNet] eq "NULL"} continue
    gui::highlight_inst $name 0
    regexp {[0-9]+$} $name group
    if {![dict exists $groups $group]} {
      dict set groups $group [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    }
    dict lappend kinds $group $kind
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $patch_nets} {
        lappend patch_nets $net
      }
    }
    puts "patch: $name"
  }
  if {![dict size $groups]} {
    error "no used spare in $::env(IMAGE_DEF)"
  }

  # Label each group, a line higher than the last, so that labels of neighbouring groups stay apart
  set line [expr {18.0 * ([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]
  set rise 0.0
  foreach {group place} [lsort -stride 2 -index {1 0} -real $groups] {
    lassign $place x y
    add_label -position [list $x [expr {$y + $rise}]] -anchor "bottom left" -color yellow -size 12 \
      "group $group: [join [dict get $kinds $group] {, }]"
    set rise [expr {$rise + $line}]
  }

  foreach net $patch_nets {
    gui::focus_net $net
    gui::highlight_net [$net getName] 1
  }
  puts "patch: [llength $patch_nets] nets"
  set zoom {}
  foreach net $patch_nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] index {0 1 2 3} {
        set value [expr {double($value) / $dbu}]
        if {[llength $zoom] < 4} {
          lappend zoom $value
        } elseif {($index < 2 && $value < [lindex $zoom $index]) || ($index >= 2 && $value > [lindex $zoom $index])} {
          lset zoom $index $value
        }
      }
    }
  }
  set wires 1
  foreach group {StdCells Physical} {
    gui::set_display_controls Instances/$group/* visible false
  }
}

# Draw a part of the layout with its supply straps and the router's markers
# IMAGE_AREA gives the part in um. The supply straps are drawn, the wires of every signal net too, and the
# markers of a detailed route report where MARKER_REPORT names one.
if {[info exists ::env(IMAGE_AREA)]} {
  # The word edge stands for the slices' south edge under the upstream pins, 4 um below it and 6 above.
  if {$::env(IMAGE_AREA) eq "edge"} {
    set block [ord::get_db_block]
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[string match up_* [$bterm getName]]} {
        lappend pins [expr {double([[[lindex [$bterm getBPins] 0] getBBox] xMin]) / $dbu}]
      }
    }
    set edge [expr {double([[[$block findInst u_slice0] getBBox] yMin]) / $dbu}]
    set ::env(IMAGE_AREA) [list [tcl::mathfunc::min {*}$pins] [expr {$edge - 4}] [tcl::mathfunc::max {*}$pins] \
      [expr {$edge + 6}]]
  }
  if {[info exists ::env(MARKER_REPORT)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Route $::env(MARKER_REPORT)]
    puts "markers: [$markers getMarkerCount] from $::env(MARKER_REPORT)"
    gui::select_marker_category $markers
  }
  # Only the layers where the upstream wires come down from M7 are drawn.
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M5 V5 M6 V6 M7}} {
      lappend layers -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$layers \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(IMAGE_FILE)
  puts "image: $::env(IMAGE_FILE)"
  exit
}

# Draw the layout
# Cells, macros and pins without the supply grid, and the routed wires where the layout has them
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  {*}$spare_options \
  $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"

# Draw the patched area alone
# The area holds every pin of the patch's nets, with 5 um round it.
if {[info exists ::env(IMAGE_PATCH)] && [info exists ::env(IMAGE_ZOOM_FILE)]} {
  lassign $zoom x0 y0 x1 y1
  save_image -area [list [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]] -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option {Misc/Instances/Names true} \
    -display_option {{Misc/Scale bar} true} \
    $::env(IMAGE_ZOOM_FILE)
  puts "image: $::env(IMAGE_ZOOM_FILE)"
}

# Draw the congestion map
# Every gcell edge that the router left short of tracks is a marker; the session runs with the GUI, since
# markers are drawn only there.
if {[info exists ::env(CONGESTION_FILE)]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION_REPORT)]
  puts "congestion: [$markers getMarkerCount] gcells over capacity"
  gui::select_marker_category $markers
  save_image -area $area -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(CONGESTION_FILE)
  puts "image: $::env(CONGESTION_FILE)"
}
exit
