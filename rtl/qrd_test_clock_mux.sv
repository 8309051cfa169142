// Clock select for scan: test_clk replaces clk while test_mode is high
module qrd_test_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  sg13g2_mux2_1 u_cell (
    .X  (muxed_clk),
    .A0 (clk),
    .A1 (test_clk),
    .S  (test_mode)
  );

endmodule
