# rcn_node timing repair and global route

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/rcn_node/settings.tcl
set results $::env(RESULTS_DIR)

# Read in functional mode
# scan_en is held low here, as sign-off holds it, so shift paths don't mix into the functional figures.
read_timing_views
read_db $results/6_dpl.odb
read_constraints $sdc_file
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Measure the strip's utilization
# The strip runs the core's width from the south core edge to the slices. Its cells, taps and memories
# count against its area; the channels above it are not the top's own area.
set core [$block getCoreArea]
set slice_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set slice_y0 [expr {min($slice_y0, [[$inst getBBox] yMin])}]
  }
}
set used 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[[$inst getBBox] yMin] >= $slice_y0} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr instances
}
set strip_area [expr {[um [$core dx]] * [um [expr {$slice_y0 - [$core yMin]}]]}]
puts [format "strip: %d instances, utilization %.1f%% of %.0f um2" $instances [expr {100 * $used / $strip_area}] \
  $strip_area]

# Time the placement
# Endpoints are grouped by the unit that owns their register, the first level of the instance name.
proc unit_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  if {[regexp {^(u_slice\d|g_die_ingress\[\d\]\.u_ingress|g_die_egress\[\d\]\.u_egress|u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return "(port)"
}
proc report_units {title path_count} {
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
estimate_parasitics -placement
report_units "timing at placement, SS, func:" 5000

# Repair setup
# The placement stage repairs slew, load and fanout only; the strip's long flit buses need sizing and
# buffering for timing before the route is judged.
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_units "timing at placement after repair, SS, func:" 5000
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_thresholds

# Route globally
# A route with overflow is kept, so that the congestion report shows where the strip runs short.
set start [clock seconds]
global_route -congestion_report_file $results/7_congestion.rpt -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"
write_global_route_segments $results/7_grt.segments

# Time the routed estimate
estimate_parasitics -global_routing
report_units "timing at global route, SS, func:" 5000

# Write
write_db $results/7_grt.odb
write_def $results/7_grt.def
