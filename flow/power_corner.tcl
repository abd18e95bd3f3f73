# Power of one level at another corner

set level $::env(POWER_LEVEL)
set table_file $::env(POWER_TABLE)

# Read the views of the corner
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Read the routed level
read_def $::env(POWER_DEF)
if {[current_design] ne $level} {
  puts "Error: $::env(POWER_DEF) holds [current_design], not $level"
  exit 1
}
read_spef $::env(POWER_SPEF)

# Load the ports as the sign-off configuration does
set_cmd_units -capacitance fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Apply the workload's activity
# The file gives each pin its toggle density and duty from the sign-off run. It stores them in an array in
# the namespace so, which must exist, and applies them at its end. No clock is defined, because the analysis
# would give every clock pin the clock's full rate and count gated clocks as running.
puts "power corner: activity from $::env(POWER_ACTIVITY)"
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Write each instance's power
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set unmodelled {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  set name [string map {\\ {}} [get_full_name $instance]]
  puts $table [join [list $name $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    if {[llength [get_pins -quiet -of_objects $instance]]} {
      lappend unmodelled $name
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
close $table
puts "power corner: instance table in $table_file"

# Hold that the activity reached the cells
# A cell without Liberty would count as zero power, and a pin without activity as still. A macro output with
# a clocked arc drops the activity of its net, which costs about 1 mW at the top.
if {[llength $unmodelled]} {
  puts "Error: [llength $unmodelled] instances have no Liberty model, e.g. [lindex $unmodelled 0]"
  exit 1
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power corner: activity on %d of %d connected pins (%.1f%%)" $annotated $pins $share]
if {$share < 99.0} {
  puts "Error: activity on fewer than 99% of the pins"
  exit 1
}

# Report the level's power
report_power -digits 6
