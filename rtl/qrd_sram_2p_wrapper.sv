// Two-port 256-word SRAM, reads on port A and bit-masked writes on port B,
// with registered inputs and read data
module qrd_sram_2p_wrapper #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             read_en,
  input  logic [7:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_en,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask
);

  logic             read_q;
  logic             write_q;
  logic             read_delayed;
  logic [7:0]       read_address_q;
  logic [7:0]       write_address_q;
  logic [WIDTH-1:0] data_q;
  logic [WIDTH-1:0] mask_q;
  logic [31:0]      macro_din;
  logic [31:0]      macro_mask;
  logic [31:0]      macro_dout;
  logic [31:0]      unused_port_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      read_delayed <= 1'b0;
    end else begin
      read_q <= read_en;
      write_q <= write_en;
      read_delayed <= read_q;
    end
  end

  // Addresses and write data
  logic access_clk;

  qrd_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (read_en | write_en),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    data_q <= write_data;
    mask_q <= write_mask;
  end

  // Read data, taken in the cycle after the macro's read
  logic output_clk;

  qrd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_delayed),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_dout[WIDTH-1:0];
  end

  generate
    if (WIDTH < 32) begin : g_narrow
      logic unused_dout;
      assign macro_din = {{(32 - WIDTH){1'b0}}, data_q};
      assign macro_mask = {{(32 - WIDTH){1'b0}}, mask_q};
      assign unused_dout = ^macro_dout[31:WIDTH];
    end else begin : g_full
      assign macro_din = data_q;
      assign macro_mask = mask_q;
    end
  endgenerate

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_q),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (macro_din),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b),
    .B_BM        (macro_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
