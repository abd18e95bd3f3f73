# rcn_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift off
if {![info exists ::scan_en_free]} {
  # Functional mode holds scan_en low. The layout flow sets ::scan_en_free and reads this file without the
  # case analysis, so that shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every slice port is registered at both ends. Flat timing of release 1.0 brought the latest crossbar input
# to a slice pin 684.9 ps after the node's mean flop arrival, which is 686.2 ps after that slice's own mean,
# and the slice's outputs settled by 341 ps. Inputs take 690 ps outside, since that figure already holds the
# top's own clock spread. Outputs keep 550 ps and the 25 ps window in which the top clocks its port
# registers about the slice's mean arrival, and every port holds against -25 ps.
# Note that a slice timed alone launches an input at its reference register's late arrival and captures at
# the early one, with no common-path credit, so it reads about 19 ps less slack than flat timing does.
set outside [at_mean_arrival core_clk]

# Crossbar flit in
set flit_in [get_ports {xin_valid xin_init xin_slot* xin_window_log2* xin_gen* xin_die* xin_mask* xin_oct* xin_coll* xin_chunk* xin_data*}]
set_input_delay {*}$outside -max 690 $flit_in
set_input_delay {*}$outside -min -25 $flit_in
set_output_delay {*}$outside -max 575 [get_ports xin_credit]
set_output_delay {*}$outside -min -25 [get_ports xin_credit]

# Reduced flit out
set flit_out [get_ports {red_valid red_oct* red_coll* red_chunk* red_data*}]
set_output_delay {*}$outside -max 575 $flit_out
set_output_delay {*}$outside -min -25 $flit_out
set_input_delay {*}$outside -max 690 [get_ports red_credit]
set_input_delay {*}$outside -min -25 [get_ports red_credit]

# Acknowledge and status
set status [get_ports {ack_valid ack_complete err_dup err_gen busy}]
set_output_delay {*}$outside -max 575 $status
set_output_delay {*}$outside -min -25 $status

# Reset
set_input_delay {*}$outside -max 525 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 525 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -25 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 525 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
