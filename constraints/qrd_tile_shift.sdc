# qrd_tile, scan shift mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# Shift runs with scan_en and test_mode high.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds the reset released while it shifts.
set_case_analysis 1 [get_ports rst_n]

# Electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Loads as in functional mode
set_load 0.110 [get_ports {eastward_out_* westward_out_* scan_out[*]}]
set_load 0.180 [get_ports {factor_rd_en factor_rd_addr[*] factor_wr_*}]

set outside [at_mean_arrival clk]

# Chain and scan ports, abutted to the neighbouring tile
set chain_in [get_ports {eastward_in_* westward_in_* scan_in[*]}]
set chain_out [get_ports {eastward_out_* westward_out_* scan_out[*]}]
set_input_delay {*}$outside -max 20.0 $chain_in
set_input_delay {*}$outside -min -0.25 $chain_in
set_output_delay {*}$outside -max 20.0 $chain_out
set_output_delay {*}$outside -min -0.25 $chain_out

# Factor bank and broadcast, south edge
set bank_in [get_ports {factor_rd_data[*] broadcast_*}]
set bank_out [get_ports {factor_rd_en factor_rd_addr[*] factor_wr_*}]
set_input_delay {*}$outside -max 20.0 $bank_in
set_input_delay {*}$outside -min 0.00 $bank_in
set_output_delay {*}$outside -max 20.0 $bank_out
set_output_delay {*}$outside -min 0.00 $bank_out

# Tile position
set_input_delay {*}$outside -max 20.0 [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0.00 [get_ports {tile_index[*]}]
