# rcn_slice scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift on
# Shift mode holds scan_en high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# Each port gets 40% of the shift period. The top clocks its registers at these ports within 25 ps of the
# slice's mean register clock arrival, so each budget is signed off over that window: 4025 ps late and
# -25 ps early.
set outside [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$outside -max 4025 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -25 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4025 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]

# Crossbar flit in
set flit_in [get_ports {xin_valid xin_init xin_slot* xin_window_log2* xin_gen* xin_die* xin_mask* xin_oct* xin_coll* xin_chunk* xin_data*}]
set_input_delay {*}$outside -max 4025 $flit_in
set_input_delay {*}$outside -min -25 $flit_in
set_output_delay {*}$outside -max 4025 [get_ports xin_credit]
set_output_delay {*}$outside -min -25 [get_ports xin_credit]

# Reduced flit out
set flit_out [get_ports {red_valid red_oct* red_coll* red_chunk* red_data*}]
set_output_delay {*}$outside -max 4025 $flit_out
set_output_delay {*}$outside -min -25 $flit_out
set_input_delay {*}$outside -max 4025 [get_ports red_credit]
set_input_delay {*}$outside -min -25 [get_ports red_credit]

# Acknowledge and status
set status [get_ports {ack_valid ack_complete err_dup err_gen busy}]
set_output_delay {*}$outside -max 4025 $status
set_output_delay {*}$outside -min -25 $status

# Reset
set_input_delay {*}$outside -max 4025 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]
