# rcn_node floorplan

source flow/platform.tcl
source flow/checks.tcl
source flow/rcn_node/settings.tcl
set results $::env(RESULTS_DIR)

# Read the netlist and the slice abstract
read_physical_views $macro_masters
read_lef $::env(SLICE_LEF)
read_timing_views
read_verilog $results/1_synth.v
link_design rcn_node
set ::scan_en_free 1
read_constraints $sdc_file
set_wire_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

# Measure the top's own area
# Every flop is counted at the area of its scan twin, since the scan stage swaps them all. The slices are
# not the top's own area.
set cell_area 0.0
set macro_area 0.0
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
puts [format "area: top cells with scan %.1f um2, top macros %.1f um2" $cell_area $macro_area]

# Size the outline
# Four slices and three channels set the core width. The strip below them holds the top's own cells and
# macros at the target utilization, so its height is that area over the core width, in whole rows. The
# slices stand on the strip, flush with the north core edge.
set slice_obj [[lindex $slices 0] getMaster]
set slice_width [um [$slice_obj getWidth]]
set slice_height [um [$slice_obj getHeight]]

# Size the channels
# A channel is the narrowest width on the placement grid, from the minimum up, at which a slice and a channel
# span a whole number of M7 strap pitches. Every slice then meets the same phase of the strap pitch, and the
# power grid lines the strip's M7 straps up with the slices' own.
set step_nm [expr {round($placement_grid * 1000)}]
set pitch_nm [expr {round($m7_strap_pitch * 1000)}]
set slice_nm [expr {round($slice_width * 1000)}]
set channel_nm [expr {int(ceil($min_channel_width * 1000.0 / $step_nm)) * $step_nm}]
while {($slice_nm + $channel_nm) % $pitch_nm} {
  incr channel_nm $step_nm
  if {$channel_nm > round(($min_channel_width + $m7_strap_pitch) * 1000)} {
    error "no channel on the $placement_grid um grid makes a slice and a channel a whole number of M7 pitches"
  }
}
set channel_width [expr {$channel_nm / 1000.0}]
if {$channel_width > $max_channel_width} {
  error "a slice $slice_width um wide needs channels of $channel_width um to meet the M7 strap phase, over\
    $max_channel_width um"
}
puts [format "channels: %.3f um, slice pitch %.3f um = %d M7 strap pitches" $channel_width \
  [expr {$slice_width + $channel_width}] [expr {($slice_nm + $channel_nm) / $pitch_nm}]]
set core_width [expr {4 * $slice_width + 3 * $channel_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]

# Size the strip for a 2:1 outline
# The strip takes the rows that leave the die at least twice as wide as tall. Its cells must then fill no
# more than strip_utilization of it; where they would, the strip grows to that density and the outline
# falls short of 2:1.
set strip_area [expr {($cell_area + $macro_area) / $strip_utilization}]
set strip_height [expr {floor(($die_width / 2 - $slice_height - 2 * $core_margin_y) / 0.27 + 1e-6) * 0.27}]
set utilization [expr {($cell_area + $macro_area) / ($strip_height * $core_width)}]
if {$utilization > $strip_utilization} {
  set strip_height [expr {ceil($strip_area / $core_width / 0.27) * 0.27}]
  puts [format "strip: a 2:1 outline would fill it to %.1f%%, over %.1f%%, so it is sized at that density" \
    [expr {100 * $utilization}] [expr {100 * $strip_utilization}]]
  set utilization [expr {($cell_area + $macro_area) / ($strip_height * $core_width)}]
}
puts [format "strip: %.1f%% of its area" [expr {100 * $utilization}]]
set core_height [expr {$strip_height + $slice_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "slice %.3f x %.3f um, strip %.2f um tall, die %.3f x %.3f um (%.2f:1)" \
  $slice_width $slice_height $strip_height $die_width $die_height [expr {$die_width / $die_height}]]

# Report the slice shape for a 2:1 outline
# With the slice's area and the strip's area fixed, a wider and lower slice lowers the die and widens it.
# Bisection on the slice width finds the shape at which the outline is 2:1.
set slice_area [expr {$slice_width * $slice_height}]
set low [expr {$slice_width / 2}]
set high [expr {$slice_width * 2}]
for {set step 0} {$step < 60} {incr step} {
  set width [expr {($low + $high) / 2}]
  set row [expr {4 * $width + 3 * $channel_width}]
  set ratio [expr {($row + 2 * $core_margin_x) / ($strip_area / $row + $slice_area / $width + 2 * $core_margin_y)}]
  if {$ratio < 2} {
    set low $width
  } else {
    set high $width
  }
}
set row [expr {4 * $width + 3 * $channel_width}]
puts [format "2:1 outline: slices of %.1f x %.1f um and a strip of %.1f um" \
  $width [expr {$slice_area / $width}] [expr {$strip_area / $row}]]

# Make the rows and tracks
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set strip_y1 [expr {$core_y0 + $strip_height}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# u_slice0 to u_slice3 stand in a row from the west, orientation N, flush with the north core edge.
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
foreach inst $slices index {0 1 2 3} {
  set x [expr {$core_x0 + $index * ($slice_width + $channel_width)}]
  if {abs($x - [snap $x $placement_grid]) > 1e-6} {
    error "[$inst getName] at x $x is off the $placement_grid um grid"
  }
  place_macro -macro_name [$inst getName] -location [list $x $strip_y1] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f" [$inst getName] $x $strip_y1]
}

# Find the strip's macros
set descriptors {}
set buffers {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend descriptors $inst}
    fakeregfile_128x64 {lappend buffers $inst}
  }
}
if {[llength $descriptors] != 2 || [llength $buffers] != 5} {
  error "expected 2 descriptor and 5 egress-buffer macros, found [llength $descriptors] and [llength $buffers]"
}

# Place the descriptor macros
# Half B stands at the west end beside the egress buffer and the merge, because the multicast reads it for
# every result flit and the merge waits on that lookup within the cycle. Half A, read by the config decoder
# at OPEN, stands at the east end. Both are flush with the south and end core edges, pins turned inwards.
set descriptor_width [um [[[lindex $descriptors 0] getMaster] getWidth]]
set descriptor_height [um [[[lindex $descriptors 0] getMaster] getHeight]]
if {$descriptor_height > $strip_height - $macro_halo_y} {
  error "the strip ($strip_height um) is too low for standing descriptor macros"
}
set hold_strips {}
place_macro -macro_name [[lindex $descriptors 1] getName] -location [list $core_x0 $core_y0] -orientation MY -exact
place_macro -macro_name [[lindex $descriptors 0] getName] \
  -location [list [expr {$core_x1 - $descriptor_width}] $core_y0] -orientation R0 -exact
lappend hold_strips [list [expr {$core_x0 + $descriptor_width + $macro_halo_x}] $core_y0 \
  [expr {$core_x0 + $descriptor_width + $macro_halo_x + $hold_strip_width}] [expr {$core_y0 + $descriptor_height}]]
lappend hold_strips [list [expr {$core_x1 - $descriptor_width - $macro_halo_x - $hold_strip_width}] $core_y0 \
  [expr {$core_x1 - $descriptor_width - $macro_halo_x}] [expr {$core_y0 + $descriptor_height}]]

# List the die ports
# Each die has 562 pins, in port order from die 0 at the west, ingress before egress.
proc bus_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set die_ports {}
for {set die 0} {$die < 4} {incr die} {
  foreach {bus width} {in_hdr 24 in_data 256 in_credit 1 out_hdr 24 out_data 256 out_credit 1} {
    lappend die_ports {*}[bus_bits d${die}_$bus $width]
  }
}
set die_span [expr {[llength $die_ports] * $die_pin_pitch}]
set span_x0 [expr {$centre_x - $die_span / 2}]
set span_x1 [expr {$centre_x + $die_span / 2}]
puts [format "die ports: %d pins over %.1f um, die groups %.1f um wide" \
  [llength $die_ports] $die_span [expr {$die_span / 4}]]

# Place the egress buffer
# The five register files stand together in the west wing, flush with the south core edge and a corridor's
# width west of die 0's pins, so none stands in a die-group cut or the centre cut. They pair up back to back,
# so that each corridor serves two pin edges, and the last pin edge faces the die ports: FN corridor N FN
# corridor N FN. A corridor holds both pin edges' halos, one hold-buffer strip and room for the pins' way out.
# Each pin edge has 212 pins at a 0.144 um pitch.
set buffer_width [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set corridor $buffer_corridor_width
set group_width [expr {5 * $buffer_width + 2 * $corridor}]
set group_x1 [snap [expr {$span_x0 - $macro_halo_x - $hold_strip_width - $corridor}] $placement_grid]
set group_x0 [expr {$group_x1 - $group_width}]
if {$group_x0 < $core_x0 + $descriptor_width + 2 * $macro_halo_x + $hold_strip_width} {
  error "the egress buffer does not fit between the descriptor macro and the die ports"
}
# Each macro is moved east to the next place where its pin column keeps the M5 tracks clear of its own M4.
# g_bank[0] and g_bank[1] stood 8 nm off that place, and the router's vias onto their pins broke the
# end-of-line rules against the macros' M4 supply rails at about 800 markers. Back-to-back macros can't both
# keep that place and abut, and an 8 nm gap between them left markers, so they stand a little apart.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
proc on_pin_phase {x orientation} {
  set phase [dict get $::pin_track_phase $orientation]
  set dbu_x [expr {round($x * $::dbu) - $::track_origin}]
  set dbu_x [expr {$dbu_x + (($phase - $dbu_x) % $::track_step + $::track_step) % $::track_step}]
  expr {double($dbu_x + $::track_origin) / $::dbu}
}
set x $group_x0
set corridors {}
foreach inst $buffers orientation {MY R0 MY R0 MY} {
  set x [on_pin_phase $x $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation -exact
  if {$orientation eq "MY"} {
    set pin_edge [expr {$x + $buffer_width}]
    lappend hold_strips [list [expr {$pin_edge + $macro_halo_x}] $core_y0 \
      [expr {$pin_edge + $macro_halo_x + $hold_strip_width}] [expr {$core_y0 + $buffer_height}]]
    lappend corridors [list $pin_edge $core_y0 [expr {$pin_edge + $corridor}] [expr {$core_y0 + $buffer_height}]]
    set x [expr {$x + $buffer_width + $corridor}]
  } else {
    set x [expr {$x + $buffer_width + $macro_pair_gap}]
  }
}
puts [format "egress buffer: %.2f to %.2f um, corridors %.2f um" $group_x0 $group_x1 $corridor]
foreach inst [concat $descriptors $buffers] {
  $inst setPlacementStatus FIRM
  puts "  [$inst getName]: [$inst getOrient]"
}

# Keep room at the pin edges
foreach region $hold_strips {
  create_blockage -region $region -soft
}

# Thin out the centre cut
# The density limit serves global placement alone, which removes the blockage once the cells are spread.
create_blockage -region [list [expr {$centre_x - $centre_cut_width / 2}] $core_y0 \
  [expr {$centre_x + $centre_cut_width / 2}] $strip_y1] -max_density $centre_cut_density

# Keep the corridors for the pins' way out
# Beyond its hold strip each corridor, and the gap before die 0's pins, is kept free of cells by a soft
# blockage, so its lower layers are left to the pins. With cells at up to 30% there the router was left with 350 to 540 markers in the
# corridor of g_bank[0] and g_bank[1].
lset corridors end 2 $span_x0
foreach region $corridors {
  lassign $region x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $macro_halo_x + $hold_strip_width}] $y0 $x1 $y1] -soft
}

# Thin out the band under the slices
# The slices' flit pins and the upstream buses come down into this band, and their access needs the lower
# layers that dense cells take.
create_blockage -region [list $core_x0 [expr {$strip_y1 - $pin_band_height}] $core_x1 $strip_y1] \
  -max_density $pin_band_density

# Thin out the band over the die ports
# Each die's ingress registers gather above its pins, and the router ran short of tracks there.
create_blockage -region [list $span_x0 $core_y0 $span_x1 [expr {$core_y0 + $port_band_height}]] \
  -max_density $port_band_density

# Thin out the mouth of the centre channel
# The trunk and the wires that turn at the corners of u_slice1 and u_slice2 meet here.
create_blockage -region [list [expr {$centre_x - $channel_width / 2 - $mouth_margin}] \
  [expr {$strip_y1 - $mouth_height}] [expr {$centre_x + $channel_width / 2 + $mouth_margin}] $strip_y1] -soft

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep the channels plain
# The rows between the slices go, with their taps, so no cell can stand in a channel. Port buffers of the
# upstream pair would otherwise stack up the centre channel, and their wires would need horizontal tracks over
# the slices, where there are none. The clock and the upstream buses cross the channels as plain wires.
set channel_y0 [expr {round($strip_y1 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell && [[$inst getBBox] yMin] >= $channel_y0} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $channel_y0} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "channels: $removed row pieces removed"

# Place the die ports
# Centred on the south edge. Neighbouring pins alternate between the two layers.
set index 0
foreach name $die_ports {
  set x [expr {$span_x0 + ($index + 0.5) * $die_pin_pitch}]
  place_pin -pin_name $name -layer [lindex $die_pin_layers [expr {$index % 2}]] -location [list $x 0] \
    -force_to_die_boundary
  incr index
}

# Place the upstream pair
# Upstream ingress to the west of clk and egress to the east, on the north edge at the centre.
set upstream_ports [concat [bus_bits up_in_data 256] [bus_bits up_in_hdr 24] [bus_bits up_in_credit 1] clk \
  [bus_bits up_out_credit 1] [bus_bits up_out_hdr 24] [bus_bits up_out_data 256]]
set clock_index [lsearch $upstream_ports clk]
set index 0
foreach name $upstream_ports {
  set x [expr {$centre_x + ($index - $clock_index) * $upstream_pin_pitch}]
  place_pin -pin_name $name -layer $upstream_pin_layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}
puts [format "upstream pair: %d pins over %.1f um" [llength $upstream_ports] \
  [expr {[llength $upstream_ports] * $upstream_pin_pitch}]]

# Place reset and scan
# Slices 0 and 1 and the top's chains 16 and 17 enter west of the die ports, the rest east of them.
set west_ports {}
set east_ports {}
foreach chain {0 1 2 3 4 5 6 7 16 17} {
  lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach chain {8 9 10 11 12 13 14 15 18 19} {
  lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_ports rst_n scan_en
set index 0
foreach name [lreverse $west_ports] {
  place_pin -pin_name $name -layer $side_pin_layer \
    -location [list [expr {$span_x0 - ($index + 1) * $side_pin_pitch}] 0] -force_to_die_boundary
  incr index
}
set index 0
foreach name $east_ports {
  place_pin -pin_name $name -layer $side_pin_layer \
    -location [list [expr {$span_x1 + ($index + 1) * $side_pin_pitch}] 0] -force_to_die_boundary
  incr index
}

# Stop on ports left without a place
set placed [concat $die_ports $upstream_ports $west_ports $east_ports]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $placed] ne [lsort $signal_ports]} {
  error "pin plan covers [llength [lsort -unique $placed]] of [llength $signal_ports] ports"
}

# Limit the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check and write
check_macros
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
