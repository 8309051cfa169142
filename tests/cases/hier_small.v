// Two instances of a small block under a small top, for scripts/check_hierarchy.py
module hier_small_tile (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire clk_tree, data_buffered, first, first_n, second, clock_load_open;

  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_tree));
  sg13g2_inv_1 clock_load (.A(clk_tree), .Y(clock_load_open));
  sg13g2_inv_1 spare_inverter (.A(first), .Y());
  sg13g2_buf_1 input_buffer (.A(data_in), .X(data_buffered));
  sg13g2_dfrbpq_1 first_reg (.Q(first), .CLK(clk_tree), .D(data_buffered), .RESET_B(rst_n));
  sg13g2_inv_1 stage_inverter (.A(first), .Y(first_n));
  sg13g2_dfrbpq_1 second_reg (.Q(second), .CLK(clk_tree), .D(first_n), .RESET_B(rst_n));
  sg13g2_buf_2 output_buffer (.A(second), .X(data_out));
endmodule

module hier_small (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire clk_root, clk_tile_0, clk_tile_1, clk_regs, launch, link, capture_in, capture;

  sg13g2_buf_8 clock_root (.A(clk), .X(clk_root));
  sg13g2_buf_4 clock_tile_0 (.A(clk_root), .X(clk_tile_0));
  sg13g2_buf_4 clock_tile_1 (.A(clk_root), .X(clk_tile_1));
  sg13g2_buf_4 clock_regs (.A(clk_root), .X(clk_regs));
  sg13g2_dfrbpq_1 launch_reg (.Q(launch), .CLK(clk_regs), .D(data_in), .RESET_B(rst_n));
  hier_small_tile \g_tile[0].u_tile  (.clk(clk_tile_0), .rst_n(rst_n), .data_in(launch), .data_out(link));
  hier_small_tile \g_tile[1].u_tile  (.clk(clk_tile_1), .rst_n(rst_n), .data_in(link), .data_out(capture_in));
  sg13g2_dfrbpq_1 capture_reg (.Q(capture), .CLK(clk_regs), .D(capture_in), .RESET_B(rst_n));
  sg13g2_buf_2 output_buffer (.A(capture), .X(data_out));
endmodule
