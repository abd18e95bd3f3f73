# Routed wire extraction

set platform_dir $::env(PLATFORM_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the vias their resistance
# The technology LEF gives the cut layers none, so each takes the resistance that the platform's wire
# estimates give it, in ohms.
set tech [ord::get_db_tech]
set file [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
puts "extract: $vias cut layers given their resistance"

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
