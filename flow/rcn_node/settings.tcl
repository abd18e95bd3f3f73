# rcn_node settings

# Views
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set slice_master rcn_slice
set sdc_file flow/constraints/rcn_node_func.sdc

# Floorplan
# The strip is sized for a 2:1 outline, about 73 um tall, and its cells fill at most 37% of it, not the 54%
# target. At 54% it is 50.5 um tall and global route left 70,732 tracks over capacity on M2, M4 and M6, where
# about 2,600 nets cross the centre cut, and with each die's pins and port logic under its own slice 136,810
# to 348,153. At 45% global route left 619 and the detailed route did not converge (133,000 markers after six
# passes, mostly shorts on M2, M4 and M6), at 40% it stopped near 1,000 markers, and at 37% it closed.
set strip_utilization 0.37
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24
# Slice origins and channels stay on the 0.144 um grid that the top's M3 and M5 tracks share, so the slices'
# south-edge pins land on the top's tracks.
set placement_grid 0.144
set core_margin_x 1.296
set core_margin_y 2.16
# The channels are at least this wide. The floorplan widens them to the next width at which a slice and a
# channel together span a whole number of M7 strap pitches, so that the strip's M7 straps and each slice's
# run on the same lines across the slices' south edges (see pdn.tcl).
set min_channel_width 9.9
set max_channel_width 12.0
# Rows stop this far from a macro: a pin edge gets room for its M4 pin access, the other edges one row pair.
set macro_halo_x 2.16
set macro_halo_y 1.08
set hold_strip_width 3.24
# A corridor between two facing pin edges of the egress buffer takes 424 pins. At 7.56 um, two halos and a hold
# strip, the router was left with about 800 markers there, so each corridor is 4.32 um wider.
set buffer_corridor_width 11.88
# Offset in nm of a register file's left edge from an M5 track, by orientation, at which the router reaches
# its pins cleanly.
set pin_track_phase {MY 36 R0 20}
set macro_pair_gap 0.2
# Cells stay sparse across the centre cut, where every flit bus of the strip crosses or turns.
set centre_cut_width 43.2
set centre_cut_density 40
# Cells stay sparse in the band under the slices, where the slices' buses, about 1,200 slice pins and the
# upstream buses are met. With a band of 8.64 um at 50% the router was left with about 180 markers where it
# meets the centre channel.
set pin_band_height 17.28
set pin_band_density 40
set port_band_height 8.64
set port_band_density 50
# No cell stands at the mouth of the centre channel, where the router ran short of tracks at the corner of
# u_slice1.
set mouth_margin 4.32
set mouth_height 4.32

# Pins
# Die ports alternate between M5 and M7, so each layer holds every other pin: at 0.072 um that is every third
# M5 track and a little more than every second M7 track.
set die_pin_layers {M5 M7}
set die_pin_pitch 0.072
set upstream_pin_layer M7
set upstream_pin_pitch 0.128
set side_pin_layer M5
set side_pin_pitch 0.576

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# At a 5.4 um pitch an 8.36 um register file met one or two pairs, and once the pair at its pin edge was cut
# the egress buffer dropped 2.4%. At half that pitch each meets at least two pairs clear of its pin edge.
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
# The strip's highest M6 pair keeps this clearance in um below the slices' south edge, wherever the strip's
# height puts the edge. With the pitch counted from the south core edge, a strip 76.41 um tall left that
# pair 0.15 um under the slices, and the router could not clear the edge (release 1.3 trials).
set m6_top_clearance 2.2
# Over a slice the M7 straps leave most tracks to the upstream buses, which need every other one. The
# strip's pairs take their offset from the slices' pairs, so that every strap of the strip that meets a
# slice's south edge goes on over the slice, and every upstream wire keeps its M7 track across that edge.
set m7_strap_width 0.544
set m7_strap_spacing 1.6
set m7_strap_pitch 10.8
set pin_edge_strap_clearance 1.5
set memory_m7_pitch 2.7
set memory_m7_spacing 0.3
set memory_m7_offset 0.5
# Over each slice the regular M7 pairs leave a gap of 13.5 um around its centre line for the centre straps.
set slice_pair_gap_offset 6.744
# The centre groups carry 1.09 um of VDD between 1.63 um of VSS on each side.
set centre_strap_width 0.544
set centre_strap_spacing 0.3
set centre_vdd_straps 2
set centre_vss_straps 3
# M8 and M9 carry no signal, so they are a dense mesh. At 1.6 um on a 17.5 um pitch the drop was 5.6%.
set top_strap_width 1.6
set top_strap_spacing 1.2
set top_strap_pitch 5.6
set top_strap_offset 1.0
set bump_pitch 35.0
set bump_pad_size 15.0
set bump_feed_span 5.0

# Scan
set scan_chains 4
set first_scan_chain 16
set scan_enable scan_en

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set max_fanout 24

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
# Each spare flop joins the leaf net of its nearest flop whose clock no gate stops, after the tree is built,
# where that flop lies within the reach in um, and else the leaf of its nearest flop.
# With all 137 on the clk net across the strip before the tree, the tree's spread over the top's flops grew
# from 37 to 68 ps, and their flat skew to 119 ps. On the nets of their nearest flops before the tree, the
# detailed route kept about 1,000 markers (release 1.1 trials, before the strip's M7 straps met the slices').
set spare_clock leaf
set spare_clock_reach 12.0

# Floorplan check
set core_utilization $strip_utilization

# Clock tree
set placement_setup_margin 0
set clock_root_buffer BUFx16f_ASAP7_75t_L
set slice_branch_buffer BUFx12f_ASAP7_75t_L
set slice_delay_buffer BUFx2_ASAP7_75t_R
set port_gate_window 15
set upstream_input_buffer BUFx6f_ASAP7_75t_L
set fast_gate_cell ICGx5_ASAP7_75t_SL
set upstream_hold_relief 40
set port_gate_max_delays 4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set macro_clock_pins {rclk wclk clk}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 5
set hold_margin 5

# Clock trunk
# The trunk runs from the clock port to the clock pins of these gates and of the tree builder's copies of
# them, and its wires keep twice the spacing on these layers.
set trunk_gates {u_gate_*.u_gate.u_icg clone_*_u_gate_*_u_gate_u_icg}
set trunk_layers M4:M7

# Global route
set layer_adjustments {}
set route_hold_margin 0
set routed_repair_rounds 6

# Detailed route
set route_bottom_layer M2
set route_top_layer M7
set route_seed 1
set route_time_limit 5400
set antenna_margin 10

# Fill
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Threshold recovery
# Cells go to a higher threshold after routing while their worst path keeps this setup slack in ps at SS.
set recovery_setup_target 25
