// Clock gate for register groups that load rarely
module qrd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en | test_mode)
  );

endmodule
