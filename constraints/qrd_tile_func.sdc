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
# Loads as the top presents them at the slow corner (the top with the p11
# models, t6): a neighbour's chain or scan input takes up to 110 fF on 92% of
# the bits, and the top's wires and buffers on the bank side up to 180 fF.
set_load 0.110 [get_ports {eastward_out_* westward_out_* scan_out[*]}]
set_load 0.180 [get_ports {factor_rd_en factor_rd_addr[*] factor_wr_*}]

# Slew at the pins, at most, as the top must deliver it at the slow corner
# The driving cells above override these in every session that reads the
# whole file, the flow's and sign-off's. The Liberty models are written
# without the driving cells, so there the clock's slew sets the tile's own
# insertion, and each input's slew becomes its max_transition, which the
# top's repair and sign-off then hold at the tile pin. The setup and hold
# values take the slew at each pin from tables.
set_input_transition 0.35 [get_ports clk]
set_input_transition 1.00 [get_ports {broadcast_* factor_rd_data[*] rst_n scan_en test_mode}]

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
