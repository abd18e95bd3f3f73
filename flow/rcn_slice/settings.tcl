# rcn_slice settings

# Views
set macro_masters {fakeregfile_128x64}
set sdc_file flow/constraints/rcn_slice_func.sdc

# Floorplan
set core_utilization 0.54
# Two rows below and above the core. The side margin keeps the core on the site grid and the outline on the
# top's 0.144 um grid. At 1.08 um all round the outline came to 13,448 um2.
set core_margin_x 0.648
set core_margin_y 0.54
# The node is a 2:1 outline of four slices in a row, three 10.08 um channels and a strip of top logic below
# them. The strip is 72.9 um tall, at 35% of the top's own area, and with the node's core margins (1.296 um at
# the sides, 2.16 um at top and bottom) a slice W um wide stands 2W - 60.8 um tall.
set outline_offset -60.8
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24
# Rows stop this far from a macro: a pin edge gets room for its M4 pin access, the south edge one row pair.
set macro_halo_x 2.16
set macro_halo_y 1.08
# Global placement leaves a strip beside each pin edge free, so that repair can put the hold buffers of the
# macro inputs next to their pins.
set hold_strip_width 3.24
set pin_layers {M3 M5}
set pin_corner_clearance 2.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# At a 5.4 um pitch the 8.36 um register files in column B met a single VDD strap and dropped 1.004%
# against the slice's 1%, so M5 runs at half that pitch and every register file meets three of each.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Scan
set scan_chains 4
set scan_enable scan_en

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set max_fanout 64

# Spare cells
# One group of each kind per grid node, at about 1% of the cell area, and no logic cell farther than the
# reach from a spare of each kind, counted along x and y.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_area_share 0.01
set spare_reach 20.0
set spare_clock_port clk
set spare_clock port

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set macro_clock_pins {rclk wclk}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 5
set hold_margin 10

# Global route
# M2 holds most cell pins and gives up half its tracks, M3 and M4 a quarter to a third, M5 and M6 a fifth.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}

# Detailed route
set route_bottom_layer M2
set route_top_layer M6
set route_seed 1
set antenna_margin 10

# Threshold recovery
# Cells go to a higher threshold after routing while their worst path keeps this setup slack in ps at SS.
set recovery_setup_target 25

# Fill
# The placer fills each gap with cells of its neighbours' threshold implant, so every threshold needs its fillers.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
