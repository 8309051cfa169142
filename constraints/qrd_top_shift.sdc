# qrd_top, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# Test mode clocks the ring domain from clk through its clock mux, so ring_clk
# drives nothing in shift and gets no clock.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# Shift runs with scan_en and test_mode high, and test_mode puts clk on the ring domain.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports on clk
set clk_in [get_ports {snap_tdata[*] snap_tvalid snap_tlast snap_tid sig_data[*] sig_valid cancel_data[*] cancel_valid weight_tready}]
set clk_out [get_ports {snap_tready sig_ready cancel_ready weight_tdata[*] weight_tvalid weight_tlast}]
set_input_delay {*}$outside -max 20.0 $clk_in
set_input_delay {*}$outside -min 0.0 $clk_in
set_output_delay {*}$outside -max 20.0 $clk_out
set_output_delay {*}$outside -min 0.0 $clk_out

# Register ring
set_input_delay {*}$outside -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
