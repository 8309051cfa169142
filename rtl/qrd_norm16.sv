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
  input  logic                              scan_en,
  input  logic                              test_mode,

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

  // Least fitting exponent, binary and one-hot. A fit at e implies a fit at
  // every larger exponent, so the least one is where fits first goes high.
  logic [4:0]           exponent;
  logic [EXPONENTS-1:0] exponent_select;

  always_comb begin
    exponent = 5'(EXPONENTS - 1);
    for (int e = EXPONENTS - 1; e >= 0; e--) begin
      if (fits[e]) begin
        exponent = 5'(e);
      end
    end
  end

  assign exponent_select[0] = fits[0];
  for (genvar e = 1; e < EXPONENTS - 1; e++) begin : g_select
    assign exponent_select[e] = fits[e] && !fits[e-1];
  end
  assign exponent_select[EXPONENTS-1] = !fits[EXPONENTS-2];

  // Stage 1: m = sat(rne(v, e))
  logic signed [M_WIDTH-1:0] m_re;
  logic signed [M_WIDTH-1:0] m_im;
  logic signed [M_WIDTH-1:0] m_re_1;
  logic signed [M_WIDTH-1:0] m_im_1;
  logic [4:0]                e_1;
  logic                      valid_1;

  assign m_re = round_saturate(in_v_re, exponent_select);
  assign m_im = round_saturate(in_v_im, exponent_select);

  // Every exponent's window and round bit are formed in parallel and the
  // one-hot exponent picks one, so only a 16-bit increment follows the
  // exponent search. The window keeps 17 bits because a tie at the lower
  // bound leaves -2^15 - 1 before rounding.
  function automatic logic signed [M_WIDTH-1:0] round_saturate(
    input logic signed [A_WIDTH-1:0] value,
    input logic [EXPONENTS-1:0]      select
  );
    logic signed [M_WIDTH:0] kept;
    logic                    round_up;
    logic                    sticky;
    kept = '0;
    round_up = 1'b0;
    for (int e = 0; e < EXPONENTS; e++) begin
      sticky = 1'b0;
      for (int i = 0; i < e - 1; i++) begin
        sticky |= value[i];
      end
      kept |= select[e] ? (M_WIDTH + 1)'(value >>> e) : '0;
      if (e > 0) begin
        round_up |= select[e] && value[e-1] && (value[e] || sticky);
      end
    end
    if (round_up && (kept == (M_WIDTH + 1)'((1 << (M_WIDTH - 1)) - 1))) begin
      return {1'b0, {(M_WIDTH - 1){1'b1}}};
    end
    return M_WIDTH'(kept) + M_WIDTH'(round_up);
  endfunction

  logic stage_1_clk;

  qrd_clock_gate u_stage_1_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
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

  // Stage 2: check term. Both squares go into one carry-save tree of partial
  // product rows and a single carry-propagate adder, and the one-hot exponent
  // places the sum.
  localparam int SQUARE_WIDTH = 2 * M_WIDTH;
  localparam int SQUARE_ROWS = M_WIDTH / 2 + 1;
  localparam int TREE_ROWS = 2 * SQUARE_ROWS;

  // Rows of a signed square, mod 2^SQUARE_WIDTH. Cross products x[i]x[i+k]
  // of neighbouring k sit on opposite bit parities and share a row. The sign
  // products are inverted; their correction is SQUARE_CORRECTION.
  function automatic logic [SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] square_rows(
    input logic [M_WIDTH-1:0] x
  );
    logic [SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] rows;
    rows = '0;
    for (int k = 1; k < M_WIDTH - 1; k++) begin
      for (int i = 0; i + k < M_WIDTH - 1; i++) begin
        rows[(k - 1) / 2][2*i+k+1] = x[i] & x[i+k];
      end
    end
    for (int i = 0; i < M_WIDTH - 1; i++) begin
      rows[SQUARE_ROWS-2][2*i] = x[i];
      rows[SQUARE_ROWS-1][i+M_WIDTH] = !(x[M_WIDTH-1] && x[i]);
    end
    rows[SQUARE_ROWS-2][SQUARE_WIDTH-2] = x[M_WIDTH-1];
    return rows;
  endfunction

  // -(2^(2W-1) - 2^W) for each of the two squares
  localparam logic [SQUARE_WIDTH-1:0] SQUARE_CORRECTION =
    SQUARE_WIDTH'(64'd2 * ((64'd1 << (SQUARE_WIDTH - 1)) + (64'd1 << M_WIDTH)));

  if ((SQUARE_CORRECTION & square_rows('1)[SQUARE_ROWS-2]) != '0) begin : g_correction_check
    $error("the square correction overlaps the diagonal row");
  end

  // 3:2 reduction levels, three rows to two
  function automatic int rows_at(input int level);
    int count;
    count = TREE_ROWS;
    for (int l = 0; l < level; l++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [SQUARE_WIDTH-1:0] tree [LEVELS + 1][TREE_ROWS] /* verilator split_var */;
  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [EXPONENTS-1:0]    select_1;
  logic [N_WIDTH-1:0]      scaled;

  logic [SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] re_rows;
  logic [SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] im_rows;

  assign re_rows = square_rows(m_re_1);
  assign im_rows = square_rows(m_im_1);

  // The correction goes into bits that the diagonal row leaves free
  for (genvar r = 0; r < SQUARE_ROWS; r++) begin : g_rows
    assign tree[0][r] = (r == SQUARE_ROWS - 2) ? (re_rows[r] | SQUARE_CORRECTION) : re_rows[r];
    assign tree[0][SQUARE_ROWS+r] = im_rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = rows_at(l) / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [SQUARE_WIDTH-1:0] a;
      logic [SQUARE_WIDTH-1:0] b;
      logic [SQUARE_WIDTH-1:0] c;

      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];
      assign tree[l+1][2*g] = a ^ b ^ c;
      assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < rows_at(l); r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end
  end

  assign square_sum = tree[LEVELS][0] + tree[LEVELS][1];

  for (genvar e = 0; e < EXPONENTS; e++) begin : g_decode
    assign select_1[e] = (e_1 == 5'(e));
  end

  always_comb begin
    scaled = '0;
    for (int e = 0; e < EXPONENTS; e++) begin
      scaled |= select_1[e] ? (N_WIDTH'(square_sum) << (2 * e)) : '0;
    end
  end

  logic stage_2_clk;

  qrd_clock_gate u_stage_2_gate (
    .clk      (clk),
    .enable   (valid_1),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    out_m_re <= m_re_1;
    out_m_im <= m_im_1;
    out_e <= e_1;
    out_term <= scaled >> 2;
  end

endmodule
