# hier_small, the top's constraints
create_clock -name clk -period 7.44 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_input_delay -clock clk -max 3.0 [get_ports {data_in rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {data_in rst_n}]
set_output_delay -clock clk -max 3.0 [get_ports data_out]
set_output_delay -clock clk -min 0.0 [get_ports data_out]
