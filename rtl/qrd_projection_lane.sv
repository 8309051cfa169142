// Projection lane of the tile
//
// Forms the inner product of a factor row with a vector (update, downdate
// projection and request pass 1) or, in request pass 2, one weight term for
// each entry. A single complex multiplier serves both: stage 1 multiplies,
// stage 2 accumulates the row or adds the rounded pass 2 product to the
// incoming partial weight, and stage 3 rounds and saturates. The multiplier
// operand and the pass 2 flag come a cycle ahead of the rest of the entry,
// with a valid of their own, because the lane registers their Booth digits.
// The rows of a lane must not interleave, as the lane holds one accumulator.
module qrd_projection_lane
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic                 in_valid_next,
  input  logic                 in_valid,
  input  logic [2:0]           in_kind,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [L_WIDTH-1:0]   in_l_re,
  input  logic [L_WIDTH-1:0]   in_l_im,
  input  logic                 in_weight_next,
  input  logic [15:0]          in_b_re_next,
  input  logic [15:0]          in_b_im_next,
  input  logic [4:0]           in_e,
  input  logic [W_WIDTH-1:0]   in_w_re,
  input  logic [W_WIDTH-1:0]   in_w_im,

  output logic                 out_entry_valid,
  output logic [W_WIDTH-1:0]   out_w_re,
  output logic [W_WIDTH-1:0]   out_w_im,
  output logic                 out_row_valid,
  output logic [A_WIDTH-1:0]   out_a_re,
  output logic [A_WIDTH-1:0]   out_a_im
);

  localparam int PRODUCT_WIDTH = L_WIDTH + E_WIDTH + 1;
  // Sixteen products at most
  localparam int ROW_SUM_BITS = 4;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + ROW_SUM_BITS;
  localparam int ROW_SHIFT = PROJECTION_SHIFT;
  localparam int PASS2_SHIFT = L_FRAC + A_FRAC - W_FRAC;
  localparam int ROW_RESULT_WIDTH = ACC_WIDTH - ROW_SHIFT + 1;
  localparam int WEIGHT_RESULT_WIDTH = PRODUCT_WIDTH - (PASS2_SHIFT - CHECK_MAX_EXPONENT) + 1;
  localparam int ROUNDED_WIDTH = (ROW_RESULT_WIDTH > WEIGHT_RESULT_WIDTH) ? ROW_RESULT_WIDTH : WEIGHT_RESULT_WIDTH;

  // Operation decode
  logic accumulate;
  logic weight;

  assign accumulate = (in_kind == OP_UPDATE) || (in_kind == OP_DOWNDATE_PROJECT) ||
                      (in_kind == OP_REQUEST_PASS1);

  logic booth_clk;

  qrd_clock_gate u_booth_gate (
    .clk      (clk),
    .enable   (in_valid_next),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(booth_clk)
  );

  always_ff @(posedge booth_clk) begin
    weight <= in_weight_next;
  end

  // Stage 1: (L.re + j L.im)(b.re + j b.im), or conj(L) times b in pass 2.
  // Both b parts are Booth recoded in radix 4, and the pass 2 sign change
  // of a cross product flips the sign of its digits. The sixteen rows of a
  // part and its two rows of negation bits meet in one carry-save tree.
  localparam int DIGITS = E_WIDTH / 2;
  localparam int ROW_WIDTH = L_WIDTH + 1;
  localparam int LOW_BITS = ROW_WIDTH / 2;
  localparam int TREE_ROWS = 2 * DIGITS + 2;
  localparam int TREE_NODES = 3 * TREE_ROWS - 4;

  // Each row is kept with its sign bit inverted, which adds 2^24 at its
  // weight. The constant takes these back out for both products of a part.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_offset();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (PRODUCT_WIDTH'(2) << (ROW_WIDTH - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // Booth digits of the next operand, b.re then b.im
  logic [E_WIDTH-1:0] b_next [2];
  logic [DIGITS-1:0]  one_next [2];
  logic [DIGITS-1:0]  two_next [2];
  logic [DIGITS-1:0]  sign_next [2];

  assign b_next[0] = in_b_re_next;
  assign b_next[1] = in_b_im_next;

  always_comb begin
    for (int operand = 0; operand < 2; operand++) begin
      for (int k = 0; k < DIGITS; k++) begin
        logic [2:0] bits;
        bits = (k == 0) ? {b_next[operand][1:0], 1'b0} : b_next[operand][2*k-1 +: 3];
        one_next[operand][k] = bits[1] ^ bits[0];
        two_next[operand][k] = (bits == 3'b100) || (bits == 3'b011);
        sign_next[operand][k] = bits[2];
      end
    end
  end

  // Row controls of part p: row 0 is L.re times digits of b.re (p = 0) or
  // b.im (p = 1), row 1 is L.im times the other operand. The cross row of
  // part 0 takes -b.im (+b.im in pass 2), that of part 1 takes b.re (-b.re
  // in pass 2).
  logic [DIGITS-1:0] negate_next [2][2];

  assign negate_next[0][0] = sign_next[0];
  assign negate_next[0][1] = sign_next[1] ^ {DIGITS{!in_weight_next}};
  assign negate_next[1][0] = sign_next[1];
  assign negate_next[1][1] = sign_next[0] ^ {DIGITS{in_weight_next}};

  // The controls are registered already decoded, so that the rows start
  // from registers. Both parts use the same digits, which synthesis would
  // merge into one register of twice the fan-out, so part 1 holds its
  // digit controls inverted. Each negate control has an inverted second
  // copy for the upper half of its row.
  logic [DIGITS-1:0] one_held [2][2];
  logic [DIGITS-1:0] two_held [2][2];
  logic [DIGITS-1:0] negate_held [2][2][2];

  always_ff @(posedge booth_clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int row = 0; row < 2; row++) begin
        one_held[part][row] <= one_next[part ^ row] ^ {DIGITS{part == 1}};
        two_held[part][row] <= two_next[part ^ row] ^ {DIGITS{part == 1}};
        negate_held[part][row][0] <= negate_next[part][row];
        negate_held[part][row][1] <= ~negate_next[part][row];
      end
    end
  end

  // Partial product row with its sign bit inverted. Its negation bit goes
  // into a row of its own.
  function automatic logic [ROW_WIDTH-1:0] booth_row(
    input logic signed [L_WIDTH-1:0] l,
    input logic                      one,
    input logic                      two,
    input logic                      negative_low,
    input logic                      negative_high
  );
    logic [ROW_WIDTH-1:0] row;
    row = ({ROW_WIDTH{one}} & ROW_WIDTH'(l)) | ({ROW_WIDTH{two}} & {l, 1'b0});
    row = row ^ {{(ROW_WIDTH - LOW_BITS){negative_high}}, {LOW_BITS{negative_low}}};
    return {!row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]};
  endfunction

  logic signed [L_WIDTH-1:0] l_row [2];
  logic [PRODUCT_WIDTH-1:0]  rows [2][TREE_ROWS];

  assign l_row[0] = in_l_re;
  assign l_row[1] = in_l_im;

  // The negation bits stay below bit 16, clear of the constant
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      rows[part][2*DIGITS] = SIGN_OFFSET;
      rows[part][2*DIGITS+1] = '0;
      for (int row = 0; row < 2; row++) begin
        for (int k = 0; k < DIGITS; k++) begin
          logic one;
          logic two;
          logic negative_low;
          logic negative_high;
          one = one_held[part][row][k] ^ (part == 1);
          two = two_held[part][row][k] ^ (part == 1);
          negative_low = negate_held[part][row][0][k];
          negative_high = !negate_held[part][row][1][k];
          rows[part][2*k+row] = PRODUCT_WIDTH'(booth_row(l_row[row], one, two, negative_low, negative_high)) << (2 * k);
          rows[part][2*DIGITS+row][2*k] = negative_low;
        end
      end
    end
  end

  // Carry-save tree. Adder j takes the three oldest nodes and appends its
  // sum and carry, so the rows are reduced level by level (18 rows in six levels).
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;
  logic [PRODUCT_WIDTH-1:0]        tree_sum [2];
  logic [PRODUCT_WIDTH-1:0]        tree_carry [2];

  always_comb begin
    logic [PRODUCT_WIDTH-1:0] node [TREE_NODES];
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < TREE_ROWS; i++) begin
        node[i] = rows[part][i];
      end
      for (int j = 0; j < TREE_ROWS - 2; j++) begin
        node[TREE_ROWS+2*j] = node[3*j] ^ node[3*j+1] ^ node[3*j+2];
        node[TREE_ROWS+2*j+1] = ((node[3*j] & node[3*j+1]) | (node[3*j] & node[3*j+2]) |
                                 (node[3*j+1] & node[3*j+2])) << 1;
      end
      tree_sum[part] = node[TREE_NODES-2];
      tree_carry[part] = node[TREE_NODES-1];
    end
  end

  assign product_re = tree_sum[0] + tree_carry[0];
  assign product_im = tree_sum[1] + tree_carry[1];

  logic                            valid_1;
  logic                            accumulate_1;
  logic                            weight_1;
  logic                            first_1;
  logic                            last_1;
  logic signed [PRODUCT_WIDTH-1:0] product_re_1;
  logic signed [PRODUCT_WIDTH-1:0] product_im_1;
  logic [4:0]                      shift_1 [2];
  logic [4:0]                      half_1 [2];
  logic signed [W_WIDTH-1:0]       w_re_1;
  logic signed [W_WIDTH-1:0]       w_im_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid && (accumulate || weight);
    end
  end

  logic stage_1_clk;

  qrd_clock_gate u_stage_1_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    accumulate_1 <= accumulate;
    weight_1 <= weight;
    first_1 <= in_first;
    last_1 <= in_last;
    product_re_1 <= product_re;
    product_im_1 <= product_im;
    for (int part = 0; part < 2; part++) begin
      shift_1[part] <= (5'(PASS2_SHIFT) - in_e) ^ {5{part == 1}};
      half_1[part] <= (5'(PASS2_SHIFT - 1) - in_e) ^ {5{part == 1}};
    end
    w_re_1 <= in_w_re;
    w_im_1 <= in_w_im;
  end

  // Stage 2: acc + product, or w_in + rne(product, 21 - e) with the rounding
  // increment entering as the carry. The shift and the position of its
  // rounding bit are held once a part, part 1 inverted so that synthesis
  // keeps the copies, because each fans out to a whole shifter.
  logic [4:0] shift_re;
  logic [4:0] shift_im;
  logic [4:0] half_re;
  logic [4:0] half_im;

  assign shift_re = shift_1[0];
  assign shift_im = ~shift_1[1];
  assign half_re = half_1[0];
  assign half_im = ~half_1[1];

  logic signed [ACC_WIDTH-1:0] addend_re;
  logic signed [ACC_WIDTH-1:0] addend_im;
  logic signed [ACC_WIDTH-1:0] base_re;
  logic signed [ACC_WIDTH-1:0] base_im;
  logic                        carry_re;
  logic                        carry_im;
  logic signed [ACC_WIDTH-1:0] acc_re;
  logic signed [ACC_WIDTH-1:0] acc_im;

  always_comb begin
    if (weight_1) begin
      addend_re = ACC_WIDTH'(product_re_1 >>> shift_re);
      addend_im = ACC_WIDTH'(product_im_1 >>> shift_im);
      base_re = ACC_WIDTH'(w_re_1);
      base_im = ACC_WIDTH'(w_im_1);
      carry_re = round_up(product_re_1, shift_re, half_re);
      carry_im = round_up(product_im_1, shift_im, half_im);
    end else begin
      addend_re = ACC_WIDTH'(product_re_1);
      addend_im = ACC_WIDTH'(product_im_1);
      base_re = first_1 ? '0 : acc_re;
      base_im = first_1 ? '0 : acc_im;
      carry_re = 1'b0;
      carry_im = 1'b0;
    end
  end

  // Round half to even for a right shift of 1 to 31. The rounding bit sits
  // at half_position, which the caller holds as shift - 1.
  function automatic logic round_up(
    input logic signed [PRODUCT_WIDTH-1:0] value,
    input logic [4:0]                      shift,
    input logic [4:0]                      half_position
  );
    logic [PRODUCT_WIDTH-1:0] below;
    logic [PRODUCT_WIDTH-1:0] half;
    logic [PRODUCT_WIDTH-1:0] kept;
    half = PRODUCT_WIDTH'(1) << half_position;
    below = half - PRODUCT_WIDTH'(1);
    kept = PRODUCT_WIDTH'(1) << shift;
    return ((value & half) != '0) && (((value & below) != '0) || ((value & kept) != '0));
  endfunction

  logic valid_2;
  logic row_2;
  logic weight_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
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
    acc_re <= add_carry(base_re, addend_re, carry_re);
    acc_im <= add_carry(base_im, addend_im, carry_im);
    row_2 <= accumulate_1 && last_1;
    weight_2 <= weight_1;
  end

  function automatic logic signed [ACC_WIDTH-1:0] add_carry(
    input logic signed [ACC_WIDTH-1:0] a,
    input logic signed [ACC_WIDTH-1:0] b,
    input logic                        carry
  );
    return ACC_WIDTH'(({a, 1'b1} + {b, carry}) >> 1);
  endfunction

  // Stage 3: rne(acc, 11) for a row sum, then saturation to 32 bits

  logic signed [ROUNDED_WIDTH-1:0] result_re;
  logic signed [ROUNDED_WIDTH-1:0] result_im;

  always_comb begin
    if (weight_2) begin
      result_re = ROUNDED_WIDTH'(acc_re);
      result_im = ROUNDED_WIDTH'(acc_im);
    end else begin
      result_re = ROUNDED_WIDTH'(acc_re >>> ROW_SHIFT) + ROUNDED_WIDTH'(row_round_up(acc_re));
      result_im = ROUNDED_WIDTH'(acc_im >>> ROW_SHIFT) + ROUNDED_WIDTH'(row_round_up(acc_im));
    end
  end

  function automatic logic row_round_up(input logic signed [ACC_WIDTH-1:0] value);
    return value[ROW_SHIFT-1] && (value[ROW_SHIFT] || (value[ROW_SHIFT-2:0] != '0));
  endfunction

  function automatic logic [A_WIDTH-1:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value[ROUNDED_WIDTH-1:A_WIDTH-1] != {(ROUNDED_WIDTH - A_WIDTH + 1){value[ROUNDED_WIDTH-1]}}) begin
      return {value[ROUNDED_WIDTH-1], {(A_WIDTH - 1){!value[ROUNDED_WIDTH-1]}}};
    end
    return value[A_WIDTH-1:0];
  endfunction

  // Row sums and weight terms never leave in the same cycle, so they share
  // the output register
  logic [A_WIDTH-1:0] result_re_q;
  logic [A_WIDTH-1:0] result_im_q;

  logic stage_3_clk;

  qrd_clock_gate u_stage_3_gate (
    .clk      (clk),
    .enable   (valid_2),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    result_re_q <= saturate(result_re);
    result_im_q <= saturate(result_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_entry_valid <= 1'b0;
      out_row_valid <= 1'b0;
    end else begin
      out_entry_valid <= valid_2 && weight_2;
      out_row_valid <= valid_2 && row_2;
    end
  end

  assign out_w_re = result_re_q;
  assign out_w_im = result_im_q;
  assign out_a_re = result_re_q;
  assign out_a_im = result_im_q;

endmodule
