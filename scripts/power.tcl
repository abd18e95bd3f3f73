# Power of one level from simulated activity

set level $::env(POWER_LEVEL)
set report_dir $::env(POWER_REPORT_DIR)

# Read the cells and macros at the typical corner
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the routed level
read_verilog $::env(POWER_NETLIST)
link_design $level
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Take the clock out of the analysis
# The power analysis gives a clock pin its clock's full toggle rate whatever activity it is given, which would
# count gated and stopped clocks as running. The clock is deleted after the constraints have set loads and
# drivers, and each pin then takes the simulated rate as a density per period.
set period [get_property [get_clocks core_clk] period]
delete_clock [all_clocks]

# Count the signal pins of the cells
set cell_pins [llength [get_pins -hierarchical *]]

# Report each run and instance
# An activity file gives each net's toggles per clock cycle and its time at 1, which every pin of the net
# takes. A later file replaces every pin of the one before it.
foreach {run instance activity_file} $::env(POWER_ACTIVITIES) {
  puts "power: $level, $run run, $instance"
  set annotated 0
  set handle [open $activity_file]
  while {[gets $handle line] >= 0} {
    lassign $line net toggles duty
    set pins [get_pins -quiet -of_objects [get_nets -quiet $net]]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density [expr {$toggles / $period}] -duty $duty
      incr annotated [llength $pins]
    }
  }
  close $handle
  puts "power: activity on $annotated of $cell_pins pins"
  set report_file $report_dir/${run}_$instance.rpt
  report_power -digits 6 > $report_file
  puts "power: report in $report_file"
}
