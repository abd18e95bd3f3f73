# rcn_slice floorplan

source flow/platform.tcl
source flow/checks.tcl
source flow/rcn_slice/settings.tcl
set results $::env(RESULTS_DIR)

# Read the netlist
read_physical_views $macro_masters
read_timing_views
read_verilog $results/1_synth.v
link_design rcn_slice
set ::scan_en_free 1
read_constraints $sdc_file
set_wire_parasitics

# Measure the slice's own area
# Every flop is counted at the area of its scan twin, since the scan stage swaps them all.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $macro_masters} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isBlock]} {
    error "[$inst getName] is a block of unknown master [$master getName]"
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "area: cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core
# The core holds cells and macros at the target utilization. With the outline's height tied to its width
# (H = 2W + offset), the core width u solves 2u^2 + (4 margin_x - 2 margin_y + offset)u = area. Height snaps
# to a whole number of rows, width to the M5 and site grids.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set b [expr {4 * $core_margin_x - 2 * $core_margin_y + $outline_offset}]
set core_width [expr {(-$b + sqrt($b * $b + 8 * $core_area)) / 4}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.3f x %.3f um, outline %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Place the register files
# Four columns of two along the north edge: A(FN) corridor B(N) C(FN) corridor D(N). Every pin of a
# register file is on its west edge in N, so each pair faces the corridor between its columns. The banks are
# taken in name order, the first four to the west pair above lanes 0 to 7. Origins snap down to the M4 grid
# so that the pins lie on tracks.
set macros [lmap entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $entry 1}]
if {[llength $macros] != 8} {
  error "expected 8 register files, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set corridor [expr {($core_width - 4 * $macro_width) / 2}]
set column_x [list $core_margin_x \
  [expr {$core_margin_x + $macro_width + $corridor}] \
  [expr {$core_margin_x + 2 * $macro_width + $corridor}] \
  [expr {$core_x1 - $macro_width}]]
set column_orientation {MY R0 MY R0}
set upper_y [expr {floor(($core_y1 - $macro_height) / 0.048) * 0.048}]
set row_y [list [expr {$upper_y - $macro_height}] $upper_y]
puts [format "corridors %.2f um wide, macro columns %.2f um tall" $corridor [expr {2 * $macro_height}]]
foreach inst $macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y [expr {$index % 2}]]] \
    -orientation [lindex $column_orientation $column] -exact
  $inst setPlacementStatus FIRM
  puts "  [$inst getName]: column [string index ABCD $column], [lindex $column_orientation $column]"
}

# Keep room at the pin edges
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu - $macro_halo_y}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {$x0 - $macro_halo_x - $hold_strip_width}] $y0 [expr {$x0 - $macro_halo_x}] $y1]
  } else {
    set region [list [expr {$x1 + $macro_halo_x}] $y0 [expr {$x1 + $macro_halo_x + $hold_strip_width}] $y1]
  }
  create_blockage -region $region -soft
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Order the pins along the south edge
# Each BF16 element keeps its crossbar and reduced bits together, elements 0 to 7 in the west half under
# their lanes and 8 to 15 in the east. Flit control stands beside the clock at the middle.
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
proc element_ports {first last} {
  set names {}
  for {set element $first} {$element <= $last} {incr element} {
    foreach bus {xin_data red_data} {
      for {set bit [expr {16 * $element}]} {$bit < 16 * $element + 16} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return $names
}
set west_control [concat \
  [port_names {xin_valid xin_init xin_slot* xin_window_log2* xin_gen* xin_die* xin_mask* xin_oct* xin_coll* xin_chunk*}] \
  [port_names {xin_credit rst_n scan_en scan_in*}]]
set east_control [concat \
  [port_names {red_valid red_oct* red_coll* red_chunk* red_credit}] \
  [port_names {ack_valid ack_complete err_dup err_gen busy scan_out*}]]
set west [concat [element_ports 0 7] $west_control]
set east [concat $east_control [element_ports 8 15]]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set ordered [concat $west clk $east]
if {[lsort $ordered] ne [lsort $signal_ports]} {
  error "the pin order covers [llength [lsort -unique $ordered]] of [llength $signal_ports] ports"
}

# Place the pins
# clk stands at the middle of the edge, and each half spreads its pins evenly. Neighbouring pins alternate
# between M3 and M5, so each layer keeps several free tracks between its pins.
proc place_pin_row {names x0 x1 layers} {
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location [list $x 0] -force_to_die_boundary
    incr index
  }
  return $pitch
}
suppress_message PPL 70
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set clock_gap 0.5
set west_pitch [place_pin_row $west $pin_corner_clearance [expr {$middle - $clock_gap}] $pin_layers]
set east_pitch [place_pin_row $east [expr {$middle + $clock_gap}] [expr {$die_width - $pin_corner_clearance}] $pin_layers]
puts [format "pins: %d west of clk %.3f um apart, %d east %.3f um apart" \
  [llength $west] $west_pitch [llength $east] $east_pitch]

# Limit the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check and write
check_macros
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
