# qrd_tile, functional mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 7.44 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# Scan shift and test mode are off in functional use. The flow lifts this after reading the file, so that shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {eastward_out_* westward_out_* scan_out[*]}]
set_load 0.020 [get_ports {factor_rd_en factor_rd_addr[*] factor_wr_*}]

set outside [at_mean_arrival clk]

# Chain and scan ports, abutted to the neighbouring tile
set chain_in [get_ports {eastward_in_* westward_in_* scan_in[*]}]
set chain_out [get_ports {eastward_out_* westward_out_* scan_out[*]}]
set_input_delay {*}$outside -max 3.90 $chain_in
set_input_delay {*}$outside -min -0.25 $chain_in
set_output_delay {*}$outside -max 3.90 $chain_out
set_output_delay {*}$outside -min -0.25 $chain_out

# Factor bank and broadcast, south edge
set bank_in [get_ports {factor_rd_data[*] broadcast_*}]
set bank_out [get_ports {factor_rd_en factor_rd_addr[*] factor_wr_*}]
set_input_delay {*}$outside -max 4.40 $bank_in
set_input_delay {*}$outside -min 0.00 $bank_in
set_output_delay {*}$outside -max 4.40 $bank_out
set_output_delay {*}$outside -min 0.00 $bank_out

# Tile position
# tile_index is tied in the top. It now only loads the position registers, so
# it takes the control inputs' budget and needs no exception.
set_input_delay {*}$outside -max 3.00 [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0.00 [get_ports {tile_index[*]}]

# Reset and test control, south edge
set control_in [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 3.00 $control_in
set_input_delay {*}$outside -min 0.00 $control_in
