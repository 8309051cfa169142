// Small case for scripts/check_clock_gating.py, which must fail: the word register is clocked straight from clk, and the count gate is tied open
module cg_small_gate (clk, enable, scan_en, test_mode, gated_clk);
  input clk;
  input enable;
  input scan_en;
  input test_mode;
  output gated_clk;
  wire test;

  sg13g2_or2_1 test_or (.A(scan_en), .B(test_mode), .X(test));
  sg13g2_slgcp_1 u_cell (.GCLK(gated_clk), .GATE(enable), .CLK(clk), .SCE(test));
endmodule

module cg_small_block (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input [3:0] data_in;
  output [3:0] data_out;

  sg13g2_dfrbpq_1 \held_q[0]$_DFF_PN0_ (.Q(data_out[0]), .CLK(clk), .RESET_B(rst_n), .D(data_in[0]));
  sg13g2_dfrbpq_1 \held_q[1]$_DFF_PN0_ (.Q(data_out[1]), .CLK(clk), .RESET_B(rst_n), .D(data_in[1]));
  sg13g2_dfrbpq_1 \held_q[2]$_DFF_PN0_ (.Q(data_out[2]), .CLK(clk), .RESET_B(rst_n), .D(data_in[2]));
  sg13g2_dfrbpq_1 \held_q[3]$_DFF_PN0_ (.Q(data_out[3]), .CLK(clk), .RESET_B(rst_n), .D(data_in[3]));
endmodule

module clock_gating_small (clk, rst_n, scan_en, test_mode, load, count, data_in, data_out, ready);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input load;
  input count;
  input [7:0] data_in;
  output [7:0] data_out;
  output ready;
  wire word_clk;
  wire word_clk_buffered;
  wire count_clk;
  wire [1:0] sync;
  wire [9:0] steps;
  wire [3:0] held;

  cg_small_gate u_word_gate (.clk(clk), .enable(load), .scan_en(scan_en), .test_mode(test_mode), .gated_clk(word_clk));
  sg13g2_buf_4 word_clk_buffer (.A(word_clk), .X(word_clk_buffered));
  cg_small_gate u_count_gate (.clk(clk), .enable(1'b1), .scan_en(scan_en), .test_mode(test_mode), .gated_clk(count_clk));

  sg13g2_dfrbpq_1 \u_front.word_q[0]$_DFF_PN0_ (.Q(data_out[0]), .CLK(clk), .RESET_B(rst_n), .D(data_in[0]));
  sg13g2_dfrbpq_1 \u_front.word_q[1]$_DFF_PN0_ (.Q(data_out[1]), .CLK(clk), .RESET_B(rst_n), .D(data_in[1]));
  sg13g2_dfrbpq_1 \u_front.word_q[2]$_DFF_PN0_ (.Q(data_out[2]), .CLK(clk), .RESET_B(rst_n), .D(data_in[2]));
  sg13g2_dfrbpq_1 \u_front.word_q[3]$_DFF_PN0_ (.Q(data_out[3]), .CLK(clk), .RESET_B(rst_n), .D(data_in[3]));
  sg13g2_dfrbpq_1 \u_front.word_q[4]$_DFF_PN0_ (.Q(data_out[4]), .CLK(clk), .RESET_B(rst_n), .D(data_in[4]));
  sg13g2_dfrbpq_1 \u_front.word_q[5]$_DFF_PN0_ (.Q(data_out[5]), .CLK(clk), .RESET_B(rst_n), .D(data_in[5]));
  sg13g2_dfrbpq_1 \u_front.word_q[6]$_DFF_PN0_ (.Q(data_out[6]), .CLK(clk), .RESET_B(rst_n), .D(data_in[6]));
  sg13g2_dfrbpq_1 \u_front.word_q[7]$_DFF_PN0_ (.Q(data_out[7]), .CLK(clk), .RESET_B(rst_n), .D(data_in[7]));

  sg13g2_sdfrbpq_1 \steps[0]$_DFFE_PN0P_ (.Q(steps[0]), .CLK(count_clk), .RESET_B(rst_n), .D(count), .SCD(sync[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[1]$_DFFE_PN0P_ (.Q(steps[1]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[0]), .SCD(steps[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[2]$_DFFE_PN0P_ (.Q(steps[2]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[1]), .SCD(steps[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[3]$_DFFE_PN0P_ (.Q(steps[3]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[2]), .SCD(steps[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[4]$_DFFE_PN0P_ (.Q(steps[4]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[3]), .SCD(steps[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[5]$_DFFE_PN0P_ (.Q(steps[5]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[4]), .SCD(steps[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[6]$_DFFE_PN0P_ (.Q(steps[6]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[5]), .SCD(steps[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[7]$_DFFE_PN0P_ (.Q(steps[7]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[6]), .SCD(steps[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[8]$_DFFE_PN0P_ (.Q(steps[8]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[7]), .SCD(steps[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \steps[9]$_DFFE_PN0P_ (.Q(steps[9]), .CLK(count_clk), .RESET_B(rst_n), .D(steps[8]), .SCD(steps[8]), .SCE(scan_en));

  sg13g2_dfrbpq_1 \u_ready_sync.stages[0]$_DFF_PN0_ (.Q(sync[0]), .CLK(clk), .RESET_B(rst_n), .D(steps[9]));
  sg13g2_dfrbpq_1 \u_ready_sync.stages[1]$_DFF_PN0_ (.Q(sync[1]), .CLK(clk), .RESET_B(rst_n), .D(sync[0]));
  assign ready = sync[1];

  cg_small_block u_block (.clk(clk), .rst_n(rst_n), .data_in(data_in[3:0]), .data_out(held));
endmodule
