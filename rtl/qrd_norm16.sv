// Block-floating conversion of a projection to a 16-bit mantissa
//
// Stage 1 finds the least exponent e (0 to 16) at which both rounded parts
// of v fit 16 signed bits and forms m = rne(v, e). Stage 2 forms the check
// term ((m.re^2 + m.im^2) << 2e) >>> 2 in format N. A value that fits at no
// exponent (only positive parts within 2^15 of the top of format A) takes
// e = 16 and a saturated mantissa.
module qrd_norm16
  import qrd_arith_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  logic [A_WIDTH-1:0]                in_v_re,
  input  logic [A_WIDTH-1:0]                in_v_im,

  output logic                              out_valid,
  output logic [CHECK_MANTISSA_WIDTH-1:0]   out_m_re,
  output logic [CHECK_MANTISSA_WIDTH-1:0]   out_m_im,
  output logic [4:0]                        out_e,
  output logic [N_WIDTH-1:0]                out_term
);

  localparam int M_WIDTH = CHECK_MANTISSA_WIDTH;
  localparam int EXPONENTS = CHECK_MAX_EXPONENT + 1;
  localparam int BOUND_WIDTH = A_WIDTH + 2;

  // Bounds of v for which rne(v, e) fits M_WIDTH bits; ties round to even,
  // so the upper half-way point is out and the lower one is in
  function automatic logic signed [BOUND_WIDTH-1:0] upper_bound(input int e);
    if (e == 0) begin
      return (BOUND_WIDTH'(1) <<< (M_WIDTH - 1)) - 1;
    end
    return (((BOUND_WIDTH'(1) <<< M_WIDTH) - 1) <<< (e - 1)) - 1;
  endfunction

  function automatic logic signed [BOUND_WIDTH-1:0] lower_bound(input int e);
    if (e == 0) begin
      return -(BOUND_WIDTH'(1) <<< (M_WIDTH - 1));
    end
    return -(((BOUND_WIDTH'(1) <<< M_WIDTH) + 1) <<< (e - 1));
  endfunction

  logic signed [BOUND_WIDTH-1:0] v_re;
  logic signed [BOUND_WIDTH-1:0] v_im;
  logic [EXPONENTS-1:0]          fits;

  assign v_re = BOUND_WIDTH'(signed'(in_v_re));
  assign v_im = BOUND_WIDTH'(signed'(in_v_im));

  for (genvar e = 0; e < EXPONENTS; e++) begin : g_fit
    localparam logic signed [BOUND_WIDTH-1:0] UPPER = upper_bound(e);
    localparam logic signed [BOUND_WIDTH-1:0] LOWER = lower_bound(e);

    assign fits[e] = (v_re <= UPPER) && (v_re >= LOWER) && (v_im <= UPPER) && (v_im >= LOWER);
  end

  // Least fitting exponent
  logic [4:0] exponent;

  always_comb begin
    exponent = 5'(EXPONENTS - 1);
    for (int e = EXPONENTS - 1; e >= 0; e--) begin
      if (fits[e]) begin
        exponent = 5'(e);
      end
    end
  end

  // Stage 1: m = sat(rne(v, e))
  logic signed [M_WIDTH-1:0] m_re;
  logic signed [M_WIDTH-1:0] m_im;
  logic signed [M_WIDTH-1:0] m_re_1;
  logic signed [M_WIDTH-1:0] m_im_1;
  logic [4:0]                e_1;
  logic                      valid_1;

  assign m_re = round_saturate(in_v_re, exponent);
  assign m_im = round_saturate(in_v_im, exponent);

  function automatic logic signed [M_WIDTH-1:0] round_saturate(
    input logic signed [A_WIDTH-1:0] value,
    input logic [4:0]                shift
  );
    logic signed [A_WIDTH-1:0] kept;
    logic [A_WIDTH-1:0]        half;
    logic [A_WIDTH-1:0]        below;
    logic [A_WIDTH-1:0]        lowest_kept;
    logic                      round_up;
    logic signed [A_WIDTH:0]   rounded;
    kept = value >>> shift;
    half = (shift == '0) ? '0 : (A_WIDTH'(1) << (shift - 5'd1));
    below = (shift == '0) ? '0 : (half - A_WIDTH'(1));
    lowest_kept = A_WIDTH'(1) << shift;
    round_up = ((value & half) != '0) && (((value & below) != '0) || ((value & lowest_kept) != '0));
    rounded = (A_WIDTH + 1)'(kept) + (A_WIDTH + 1)'(round_up);
    if (rounded > (A_WIDTH + 1)'((1 << (M_WIDTH - 1)) - 1)) begin
      return {1'b0, {(M_WIDTH - 1){1'b1}}};
    end
    return rounded[M_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    m_re_1 <= m_re;
    m_im_1 <= m_im;
    e_1 <= exponent;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      out_valid <= valid_1;
    end
  end

  // Stage 2: check term
  logic signed [2*M_WIDTH-1:0] square_re;
  logic signed [2*M_WIDTH-1:0] square_im;
  logic [2*M_WIDTH-1:0]        square_sum;
  logic [N_WIDTH-1:0]          scaled;

  assign square_re = m_re_1 * m_re_1;
  assign square_im = m_im_1 * m_im_1;
  assign square_sum = square_re + square_im;
  assign scaled = N_WIDTH'(square_sum) << {e_1, 1'b0};

  always_ff @(posedge clk) begin
    out_m_re <= m_re_1;
    out_m_im <= m_im_1;
    out_e <= e_1;
    out_term <= scaled >> 2;
  end

endmodule
