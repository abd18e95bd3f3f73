# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Mark the spare cells
# Highlights need the GUI, whose view must be given the die as its area. Wires, fill and the other logic
# cells are left out, so that the spares stand out among the buffers and taps.
set view {}
if {[info exists ::env(IMAGE_SPARES)]} {
  select -type Inst -name spare_* -highlight 0
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set view [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
  foreach option {Nets/Signal Nets/Clock Instances/StdCells/Combinational Instances/StdCells/Sequential \
    {Instances/Physical/Fill cell}} {
    lappend view -display_option [list $option false]
  }
}

# Draw cells, macros and pins without the supply grid
save_image {*}$view -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
exit
