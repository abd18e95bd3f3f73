# rcn_slice power grid

source flow/platform.tcl
source flow/checks.tcl
source flow/rcn_slice/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# M1 and M2 rails follow the rows. M5 straps run north over the register files and meet their M4 supply
# bars, and M6 straps across them are the slice's supply pins. The grid has no V6 cut, so the cut pitch
# that the deck asks of M6 to M7 vias falls to the top's grid over the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the register files
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Check and write
check_macros
check_supplies 1
write_db $results/3_pdn.odb
write_def $results/3_pdn.def
