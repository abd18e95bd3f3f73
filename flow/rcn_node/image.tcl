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

# Draw the layout
# Cells, macros and pins without the supply grid, and the routed wires where the layout has them
set wires [info exists ::env(IMAGE_ROUTED)]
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
