// Two chains through two instances of a small block, for scripts/check_scan.py. The block's clock
// comes through two buffers, and its b flops sit behind a clock gate that only the test enable opens.
module scan_small_block (clk, rst_n, scan_en, test_mode, data, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b0_n, se;
  wire hold, test_enable, gated_clk;

  sg13g2_buf_1 se_buffer (.A(scan_en), .X(se));
  sg13g2_tielo hold_tie (.L_LO(hold));
  sg13g2_or2_1 test_or (.A(scan_en), .B(test_mode), .X(test_enable));
  sg13g2_slgcp_1 b_gate (.GCLK(gated_clk), .GATE(hold), .CLK(clk), .SCE(test_enable));
  sg13g2_sdfrbpq_1 a0_reg (.Q(a0), .CLK(clk), .RESET_B(rst_n), .D(data), .SCD(scan_in[0]), .SCE(se));
  sg13g2_sdfrbpq_1 a1_reg (.Q(a1), .CLK(clk), .RESET_B(rst_n), .D(a0), .SCD(a0), .SCE(se));
  sg13g2_sdfrbpq_1 a2_reg (.Q(a2), .CLK(clk), .RESET_B(rst_n), .D(b1), .SCD(a1), .SCE(se));
  sg13g2_sdfrbpq_1 b0_reg (.Q(b0), .CLK(gated_clk), .RESET_B(rst_n), .D(a2), .SCD(scan_in[1]), .SCE(se));
  sg13g2_inv_1 b0_inverter (.A(b0), .Y(b0_n));
  sg13g2_sdfrbpq_1 b1_reg (.Q(b1), .CLK(gated_clk), .RESET_B(rst_n), .D(a1), .SCD(b0_n), .SCE(se));
  assign scan_out[0] = a2;
  assign scan_out[1] = b1;
endmodule

module scan_small (clk, rst_n, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire t0, t1, t2, t3, t4, u0, u1, u2, u2_n;
  wire [1:0] east_scan;
  wire [1:0] west_scan;
  wire east_link;
  wire clk_tree0, clk_tree1;

  sg13g2_buf_1 clk_buffer0 (.A(clk), .X(clk_tree0));
  sg13g2_buf_4 clk_buffer1 (.A(clk_tree0), .X(clk_tree1));

  sg13g2_sdfrbpq_1 t0_reg (.Q(t0), .CLK(clk), .RESET_B(rst_n), .D(data_in), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 t1_reg (.Q(t1), .CLK(clk), .RESET_B(rst_n), .D(t0), .SCD(t0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 t2_reg (.Q(t2), .CLK(clk), .RESET_B(rst_n), .D(t1), .SCD(t1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 t3_reg (.Q(t3), .CLK(clk), .RESET_B(rst_n), .D(t2), .SCD(t2), .SCE(scan_en));
  sg13g2_sdfrbpq_1 t4_reg (.Q(t4), .CLK(clk), .RESET_B(rst_n), .D(t3), .SCD(t3), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u0_reg (.Q(u0), .CLK(clk), .RESET_B(rst_n), .D(t4), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u1_reg (.Q(u1), .CLK(clk), .RESET_B(rst_n), .D(u0), .SCD(u0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u2_reg (.Q(u2), .CLK(clk), .RESET_B(rst_n), .D(u1), .SCD(u1), .SCE(scan_en));

  scan_small_block west (.clk(clk_tree1), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .data(t4),
                         .scan_in({u2, t4}), .scan_out(west_scan));
  sg13g2_buf_2 east_buffer (.A(west_scan[0]), .X(east_link));
  scan_small_block east (.clk(clk_tree1), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .data(u2),
                         .scan_in({west_scan[1], east_link}), .scan_out(east_scan));
  sg13g2_inv_1 out_inverter (.A(east_scan[1]), .Y(u2_n));
  assign scan_out = {u2_n, east_scan[0]};
  assign data_out = east_scan[0];
endmodule
