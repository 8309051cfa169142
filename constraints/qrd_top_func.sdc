# qrd_top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.44 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# Scan shift and test mode are off in functional use, and test_mode at 0 puts ring_clk on the ring domain through its clock mux. The flow lifts this after reading the file, so that shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The timer's clock network ignores case analysis and would carry clk through the ring domain's clock mux too, so its test input is cut here.
set_disable_timing -from A1 -to X [get_cells u_ring_clock_mux.u_cell]

# Electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Snapshot stream
set_input_delay {*}$outside -max 3.0 [get_ports {snap_tdata[*] snap_tvalid snap_tlast snap_tid}]
set_input_delay {*}$outside -min 0.0 [get_ports {snap_tdata[*] snap_tvalid snap_tlast snap_tid}]
set_output_delay {*}$outside -max 3.0 [get_ports snap_tready]
set_output_delay {*}$outside -min 0.0 [get_ports snap_tready]

# Signature and cancel requests
set_input_delay {*}$outside -max 3.7 [get_ports {sig_data[*] sig_valid cancel_data[*] cancel_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {sig_data[*] sig_valid cancel_data[*] cancel_valid}]
set_output_delay {*}$outside -max 3.7 [get_ports {sig_ready cancel_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {sig_ready cancel_ready}]

# Weight results
set_input_delay {*}$outside -max 3.7 [get_ports weight_tready]
set_input_delay {*}$outside -min 0.0 [get_ports weight_tready]
set_output_delay {*}$outside -max 3.7 [get_ports {weight_tdata[*] weight_tvalid weight_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {weight_tdata[*] weight_tvalid weight_tlast}]

# Register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan and test control
set_input_delay {*}$outside -max 3.7 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n and ring_rst_n are asynchronous. With test_mode at 0 they reach only reset synchronizers and the reset copies; in test mode the synchronizers pass them on, to every reset and, for ring_rst_n, to the ring node's input-drop register. Their wires are bounded by one clk period, with no hold check.
set_max_delay 7.44 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# See above: no hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# clk and ring_clk are asynchronous. Every crossing is a toggle handshake with held data, so each path is bounded by one clk period and has no hold check.
set_max_delay 7.44 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# See above, ring_clk to clk.
set_max_delay 7.44 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# See above: no hold check between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# See above, ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
