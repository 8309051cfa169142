// A busy flag with its reset and a data register without one, for scripts/check_reset.py
module reset_small (clk, rst_n, start, data_in, out_valid, out_ready, out_data);
  input clk;
  input rst_n;
  input start;
  input [1:0] data_in;
  output out_valid;
  output out_ready;
  output [1:0] out_data;
  wire busy, busy_next, high;
  wire [1:0] data_next;

  sg13g2_or2_1 busy_set (.A(busy), .B(start), .X(busy_next));
  sg13g2_dfrbpq_1 busy_reg (.Q(busy), .CLK(clk), .RESET_B(rst_n), .D(busy_next));
  sg13g2_buf_1 valid_buffer (.A(busy), .X(out_valid));
  sg13g2_inv_1 ready_inverter (.A(busy), .Y(out_ready));

  sg13g2_tiehi data_tie (.L_HI(high));
  sg13g2_mux2_1 data_mux_0 (.A0(out_data[0]), .A1(data_in[0]), .S(start), .X(data_next[0]));
  sg13g2_mux2_1 data_mux_1 (.A0(out_data[1]), .A1(data_in[1]), .S(start), .X(data_next[1]));
  sg13g2_dfrbpq_1 data_reg_0 (.Q(out_data[0]), .CLK(clk), .RESET_B(high), .D(data_next[0]));
  sg13g2_dfrbpq_1 data_reg_1 (.Q(out_data[1]), .CLK(clk), .RESET_B(high), .D(data_next[1]));
endmodule
