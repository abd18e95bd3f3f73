# Stage reports

# Count the cells by threshold
# Taps and fillers are physical only and stay out of the count.
proc report_thresholds {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "cells: %d (RVT %d, LVT %d, SLVT %d = %.1f%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Measure the utilization of the level's own area
proc report_own_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  puts [format "utilization: %.1f%% of %.0f um2 (cells, taps and macros over the core)" \
    [expr {100 * $used / $area}] [expr {$area / $dbu / $dbu}]]
}

# Report timing at the slow corner
proc report_stage_timing {path_count} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count $path_count -format end -digits 1
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# Count the router's markers
proc count_route_markers {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set handle [open $report_file]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}
