# Hand-off timing views read back

set level $::env(LEVEL)
set views $::env(HANDOFF_DIR)/$level
set failures {}

# Read each corner's view
foreach corner {slow typical fast} {
  read_liberty $views/${level}_$corner.lib
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    lappend failures "${level}_$corner.lib holds no cell $level"
    continue
  }
  puts "read back: ${level}_$corner.lib has [llength [get_lib_pins ${level}_$corner/$level/*]] pins"
}

# Link the netlist at the slow corner
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$level.v
link_design $level
puts "read back: $level.v linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Read its parasitics
# Outputs that drive nothing, such as unused carry and memory read bits, have no parasitics and don't count.
read_spef $views/$level.spef
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  lappend failures "no annotation report for $level.spef"
} else {
  set loaded 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set nets [get_nets -quiet -of_objects [get_pins $name]]
    if {$nets ne "NULL" && [llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
      puts "read back: $name drives loads but has no parasitics"
      incr loaded
    }
  }
  puts "read back: $level.spef leaves $unannotated drivers out, $loaded of them with loads"
  if {$loaded} {
    lappend failures "$loaded loaded drivers without parasitics in $level.spef"
  }
}

# Read each mode's SDC
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  if {[catch {read_sdc $views/$sdc} message]} {
    lappend failures "$sdc: $message"
    continue
  }
  set_propagated_clock [all_clocks]
  puts [format "read back: %s read, worst setup slack %.1f ps at slow" $sdc [worst_slack -max]]
}

# Verdict
if {[llength $failures]} {
  puts "read back $level timing: FAIL ([join $failures {; }])"
  exit 1
}
puts "read back $level timing: PASS"
