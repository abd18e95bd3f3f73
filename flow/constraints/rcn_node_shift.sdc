# rcn_node scan shift mode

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

# The memories have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Each port gets 40% of the shift period. The die-link adapters and the parent clock their port registers
# within 25 ps of the node's mean register clock arrival, so each budget is signed off over that window:
# 4025 ps late and -25 ps early.
set outside [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$outside -max 4025 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -25 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4025 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]

# Die ports
set die_in [get_ports {d*_in_hdr* d*_in_data* d*_out_credit}]
set die_out [get_ports {d*_out_hdr* d*_out_data* d*_in_credit}]
set_input_delay {*}$outside -max 4025 $die_in
set_input_delay {*}$outside -min -25 $die_in
set_output_delay {*}$outside -max 4025 $die_out
set_output_delay {*}$outside -min -25 $die_out

# Upstream ports
set up_in [get_ports {up_in_hdr* up_in_data* up_out_credit}]
set up_out [get_ports {up_out_hdr* up_out_data* up_in_credit}]
set_input_delay {*}$outside -max 4025 $up_in
set_input_delay {*}$outside -min -25 $up_in
set_output_delay {*}$outside -max 4025 $up_out
set_output_delay {*}$outside -min -25 $up_out

# Reset
set_input_delay {*}$outside -max 4025 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]
