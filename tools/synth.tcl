# Synthesis of one level

set top $::env(DESIGN)
set results $::env(RESULTS_DIR)
file mkdir $results

set_thread_count $::env(THREADS)

# Read the slow corner
# The first library sets the units, so the macros' Liberty (in ns) comes last.
read_lef -tech $::env(TECH_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Bar flops without a scan twin
# DFFHQx4 has Q where SDFH has only QN, and the negative-edge, set-reset and latch cells have no rising SDFH
# twin either. SDF* stays barred until the layout flow swaps flops for scan.
set_dont_use [concat $::env(DONT_USE) {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}]

# Keep registers as written
# Registers keep the names and polarity of the RTL, so that the equivalence check and signoff's RTL check can
# pair them. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set rtl_options [list -top $top]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Constrain at the functional clock
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Price leakage
# A cell of the leakiest threshold counts as 15% larger than its twin, which keeps SLVT to the paths
# that need it. At the default price a third of the slice came out SLVT.
set_layout_estimate -figures {leak_price 0.15}

# Price switching by the workload
# The bench's workload run on the RTL gives the top's ports at full load, and a weight of 1 makes 1% of power
# worth 1% of area. Inferred clock gates stay off: their test enable would be left unjoined, since scan
# insertion joins only the flops. The slice is synthesized without a weight, since the 2.8% of area that it
# costs there puts the slice's outline over its die-area goal.
if {$::env(ACTIVITY_SCOPE) ne ""} {
  read_activity -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
  set_clock_gating -off
  synthesize -stages $results/1_stages -power 1
} else {
  synthesize -stages $results/1_stages
}

# Write the netlist and reports
write_netlist $results/1_synth.v
report_results
report_cell_usage > $results/1_synth_cells.rpt
report_estimate -path_count 10 > $results/1_synth_estimate.rpt
report_checks -path_count 5 > $results/1_synth_timing.rpt
