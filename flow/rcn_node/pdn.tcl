# rcn_node power grid

source flow/platform.tcl
source flow/checks.tcl
source flow/rcn_node/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices' south edge and the phase of their M7 pairs
# Each slice's regular M7 pairs leave a gap of 13.5 um around its centre line for the centre straps (below).
# The floorplan sets the slices a whole number of M7 pitches apart, so one phase serves all four.
set core [$block getCoreArea]
set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_insts $inst
  }
}
set slice_centre [expr {[um [[[ord::get_db] findMaster $slice_master] getWidth]] / 2}]
set slice_pair_offset [expr {fmod($slice_centre - $slice_pair_gap_offset, $m7_strap_pitch)}]
set pitch_dbu [expr {round($m7_strap_pitch * $dbu)}]
set phases [lsort -unique [lmap inst $slice_insts {
  expr {([[$inst getBBox] xMin] - [$core xMin]) % $pitch_dbu}
}]]
if {[llength $phases] != 1} {
  error "the slices stand at M7 strap phases [lmap phase $phases {um $phase}] um: the strip's M7 straps can't\
    line up with all of them"
}
set strip_m7_offset [expr {fmod([um [lindex $phases 0]] + $slice_pair_offset, $m7_strap_pitch)}]
set strip_top [um [expr {[[[lindex $slice_insts 0] getBBox] yMin] - [$core yMin]}]]

# Set the M6 phase from the slices' edge
# The strip's M6 pairs count from the slices' south edge down, so the highest pair's upper edge keeps
# m6_top_clearance below the slices whatever height the strip has. The first strap of a pair is VSS.
set m6_pair_top [expr {$m6_strap_width * 1.5 + $m6_strap_spacing}]
set m6_offset [expr {fmod($strip_top - $m6_top_clearance - $m6_pair_top, $m6_strap_pitch)}]
if {$m6_offset < $m6_strap_width} {
  set m6_offset [expr {$m6_offset + $m6_strap_pitch}]
}
puts [format "grid: strip %.3f um tall, M6 pairs from %.3f um, M7 pairs from %.3f um as over the slices" \
  $strip_top $m6_offset $strip_m7_offset]

# Build the strip grid and the mesh
# The strip has the slice's rails and M5 and M6 straps. M7 joins them to the M8 and M9 mesh, which covers the
# whole die and carries the supply pins. Over the slices only M7 to M9 remain, since the slices close M1 to
# M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $strip_m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's via rules want wider cut pitches than pdngen's default arrays on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices
# Each slice's M6 supply pins take vias from M7 straps of the slice's own grid. Sign-off's drop analysis draws
# a slice's whole current where its supply straps cross its vertical centre line, so a wide VDD strap runs
# along that line between two VSS straps, and the regular pairs leave room for them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $slice_pair_offset
# The grid starts its pairs at the offset, so the VDD strap of the pair before it, which stands over the
# slice's west edge and which the strip's grid has, is added alone.
set west_vdd [expr {$slice_pair_offset - $m7_strap_pitch + $m7_strap_width + $m7_strap_spacing}]
if {$west_vdd >= $m7_strap_width / 2} {
  add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $west_vdd \
    -nets VDD -number_of_straps 1
}
# M7 allows straps of 0.64 um at most, so the centre straps are groups of narrow ones: VDD in the middle, VSS
# on each side.
set centre_nets [concat [lrepeat $centre_vss_straps VSS] [lrepeat $centre_vdd_straps VDD] [lrepeat $centre_vss_straps VSS]]
set centre_step [expr {$centre_strap_width + $centre_strap_spacing}]
foreach net $centre_nets index [lsearch -all $centre_nets *] {
  set offset [expr {$slice_centre + ($index - ([llength $centre_nets] - 1) / 2.0) * $centre_step}]
  add_pdn_stripe -grid slices -layer M7 -width $centre_strap_width -pitch $slice_centre -offset $offset \
    -nets $net -number_of_straps 1
}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# Join the memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}
# The register files draw a third of the top's power, and the strip's M7 pairs, on the slices' phase, left
# one of them without a VSS strap: the trial top read 2.29% of drop on VSS against 2% there. So each memory
# gets M7 pairs of its own at a quarter of the strip's pitch.
add_pdn_stripe -grid memories -layer M7 -width $m7_strap_width -spacing $memory_m7_spacing \
  -pitch $memory_m7_pitch -offset $memory_m7_offset
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# Give M8 and M9 a resistance
# The technology LEF has none for them, which stops IR analysis of the mesh (PSM-0021). The values are the
# extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clear the straps at the memory pin edges
# An M5 strap pair within a micron of a register file's pin edge hemmed in its pins, and the router was left
# with hundreds of markers there. Such pairs stop at the memory's halo, and their vias to M4 and M6 there go
# with them. The pairs that cross the rest of each memory still feed its M4 rails.
set clear [expr {round($pin_edge_strap_clearance * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend zones [list [expr {$edge - $clear}] [$box yMin] [expr {$edge + $clear}] \
    [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
proc in_zone {box zone} {
  lassign $zone x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
proc via_on_m5 {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  expr {"M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}
}
set cut 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      foreach zone $zones {
        if {![in_zone $box $zone]} continue
        if {[$box isVia]} {
          if {[via_on_m5 $box]} {
            odb::dbSBox_destroy $box
          }
          break
        }
        if {[[$box getTechLayer] getName] ne "M5"} break
        lassign $zone x0 y0 x1 y1
        if {[$box yMin] < $y0} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y0 [$box getWireShapeType]
        }
        if {[$box yMax] > $y1} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y1 [$box xMax] [$box yMax] [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        incr cut
        break
      }
    }
  }
}
puts "straps: $cut M5 straps cut at [llength $zones] memory pin edges"

# Check the M7 straps at the slices' south edges
# Every M7 strap of the strip that ends under a slice's south edge must go on over the slice as a strap of
# the same net on the same line, so that no upstream wire has to leave its M7 track at that edge.
set edge_y [[[lindex $slice_insts 0] getBBox] yMin]
set reach [expr {round(3.0 * $dbu)}]
set ends {}
set starts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box yMin] < $edge_y - $reach && [$box yMax] > $edge_y - $reach && [$box yMax] < $edge_y + $reach} {
        lappend ends [list $net [$box xMin] [$box xMax]]
      }
      if {[$box yMin] > $edge_y - $reach && [$box yMin] < $edge_y + $reach && [$box yMax] > $edge_y + $reach} {
        lappend starts [list $net [$box xMin] [$box xMax]]
      }
    }
  }
}
set unmatched {}
foreach end $ends {
  lassign $end net x0 x1
  set under 0
  foreach inst $slice_insts {
    set box [$inst getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set under 1
    }
  }
  if {$under && $end ni $starts} {
    lappend unmatched [format "%s at %.3f um" $net [um $x0]]
  }
}
puts "straps: [llength $ends] strip M7 straps end at the slices' south edge, [llength $unmatched] without a slice strap above"
if {[llength $unmatched]} {
  error "strip M7 straps end under a slice without going on over it: [join $unmatched {, }]"
}

# Check
check_macros
check_supplies 1

# Write the bump feed points
# The chiplet's bumps stand at a 35 um pitch for each rail, VSS offset from VDD by half a pitch both ways. Each
# bump feeds every M9 strap of its rail under its pad, at three points along the strap.
proc strap_spans {net_name layer_name} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend spans [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  return $spans
}
set die [$block getDieArea]
set lines {}
foreach net {VDD VSS} start [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  set spans [strap_spans $net M9]
  set points {}
  for {set y $start} {$y < [um [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x < [um [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
      foreach span $spans {
        lassign $span strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) > $bump_pad_size / 2 - $top_strap_width / 2} continue
        foreach step {-1 0 1} {
          set feed_y [expr {min(max($y + $step * $bump_feed_span, $strap_y0 + 1.0), $strap_y1 - 1.0)}]
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
        }
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net fed at [llength $points] points"
}
set file [open $results/power_sources.toml w]
puts $file "\[power\]"
puts $file [join $lines \n]
close $file

# Write
write_db $results/3_pdn.odb
write_def $results/3_pdn.def
