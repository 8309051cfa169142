// Phase rotator of the rotation cell
//
// Rotates a factor entry by the phase that the vectoring cell found for its
// row: the quadrant step and circular micro-rotations 0 to 21, given as
// direction bits, followed by the circular gain compensation. The quadrant
// step is merged into micro-rotation 0, which has no shift, so the pair runs
// through 22 adders. Each stage reads its own direction bits from `dirs` in
// the cycle in which it works on the entry, and stage 0 reads `quadrant`
// with them. In bypass the entry passes unrotated and unscaled.
module qrd_phase_rotator
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = PHASE_ROTATOR_WIDTH,
  parameter int GUARD = ROTATOR_GUARD,
  parameter int IN_WIDTH = L_WIDTH,
  parameter int STEPS_PER_STAGE = 4
) (
  input  logic                      clk,
  input  logic [1:0]                mode,
  input  logic [1:0]                quadrant,
  input  logic [CIRCULAR_STEPS-1:0] dirs,
  input  logic signed [IN_WIDTH-1:0] x_in,
  input  logic signed [IN_WIDTH-1:0] y_in,
  output logic signed [WIDTH-1:0]   x_out,
  output logic signed [WIDTH-1:0]   y_out
);

  localparam int POSITIONS = CIRCULAR_STEPS;
  localparam int MICRO_STAGES = (POSITIONS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int LATENCY = MICRO_STAGES + 1;
  localparam logic signed [WIDTH-1:0] ZERO = '0;

  // Quadrant step and micro-rotation 0 as signed sums of x and y
  logic signed [WIDTH-1:0] x_entry;
  logic signed [WIDTH-1:0] y_entry;
  logic                    rotate;
  logic                    add_first;
  logic                    x_x_used;
  logic                    x_x_negate;
  logic                    x_y_used;
  logic                    x_y_negate;
  logic                    y_x_used;
  logic                    y_x_negate;
  logic                    y_y_used;
  logic                    y_y_negate;

  assign x_entry = WIDTH'(x_in) <<< GUARD;
  assign y_entry = WIDTH'(y_in) <<< GUARD;
  assign rotate = (mode == MODE_CIRCULAR);
  assign add_first = dirs[0];

  // quadrant 1: (y, -x), quadrant 2: (-y, x), then x' = x +/- y, y' = y -/+ x
  always_comb begin
    x_x_used = 1'b1;
    x_y_used = rotate;
    y_x_used = rotate;
    y_y_used = 1'b1;
    if (!rotate) begin
      x_x_negate = 1'b0;
      x_y_negate = 1'b0;
      y_x_negate = 1'b0;
      y_y_negate = 1'b0;
    end else if (quadrant == 2'd1) begin
      x_x_negate = add_first;
      x_y_negate = 1'b0;
      y_x_negate = 1'b1;
      y_y_negate = add_first;
    end else if (quadrant == 2'd2) begin
      x_x_negate = !add_first;
      x_y_negate = 1'b1;
      y_x_negate = 1'b0;
      y_y_negate = !add_first;
    end else begin
      x_x_negate = 1'b0;
      x_y_negate = !add_first;
      y_x_negate = add_first;
      y_y_negate = 1'b0;
    end
  end

  // Stage registers after each group of micro-rotations
  logic signed [WIDTH-1:0]  x_stage [MICRO_STAGES];
  logic signed [WIDTH-1:0]  y_stage [MICRO_STAGES];
  logic                     rotate_stage [MICRO_STAGES];

  for (genvar s = 0; s < MICRO_STAGES; s++) begin : g_stage
    logic signed [WIDTH-1:0] x_start;
    logic signed [WIDTH-1:0] y_start;
    logic                    stage_rotate;

    if (s == 0) begin : g_entry
      assign x_start = x_entry;
      assign y_start = y_entry;
      assign stage_rotate = rotate;
    end else begin : g_link
      assign x_start = x_stage[s-1];
      assign y_start = y_stage[s-1];
      assign stage_rotate = rotate_stage[s-1];
    end

    for (genvar j = 0; j < STEPS_PER_STAGE; j++) begin : g_step
      localparam int P = s * STEPS_PER_STAGE + j;

      logic signed [WIDTH-1:0] x_before;
      logic signed [WIDTH-1:0] y_before;
      logic signed [WIDTH-1:0] x_after;
      logic signed [WIDTH-1:0] y_after;

      if (j == 0) begin : g_first
        assign x_before = x_start;
        assign y_before = y_start;
      end else begin : g_next
        assign x_before = g_step[j-1].x_after;
        assign y_before = g_step[j-1].y_after;
      end

      if (P == 0) begin : g_quadrant
        assign x_after = add_signed(x_before, x_x_used, x_x_negate, y_before, x_y_used, x_y_negate);
        assign y_after = add_signed(x_before, y_x_used, y_x_negate, y_before, y_y_used, y_y_negate);
      end else if (P < POSITIONS) begin : g_micro
        logic signed [WIDTH-1:0] x_operand;
        logic signed [WIDTH-1:0] y_operand;
        logic                    x_negate;
        logic                    y_negate;

        assign x_operand = stage_rotate ? (y_before >>> P) : ZERO;
        assign y_operand = stage_rotate ? (x_before >>> P) : ZERO;
        assign x_negate = stage_rotate && !dirs[P];
        assign y_negate = stage_rotate && dirs[P];

        assign x_after = add2(x_before, x_operand, x_negate);
        assign y_after = add2(y_before, y_operand, y_negate);
      end else begin : g_idle
        assign x_after = x_before;
        assign y_after = y_before;
      end
    end

    always_ff @(posedge clk) begin
      x_stage[s] <= g_step[STEPS_PER_STAGE-1].x_after;
      y_stage[s] <= g_step[STEPS_PER_STAGE-1].y_after;
      rotate_stage[s] <= stage_rotate;
    end
  end

  // a + b or a - b with a single adder
  function automatic logic signed [WIDTH-1:0] add2(
    input logic signed [WIDTH-1:0] a,
    input logic signed [WIDTH-1:0] b,
    input logic                    negate
  );
    return WIDTH'(({a, 1'b1} + {b ^ {WIDTH{negate}}, negate}) >> 1);
  endfunction

  // +/-a +/-b, either term optional, through a half-adder row
  function automatic logic signed [WIDTH-1:0] add_signed(
    input logic signed [WIDTH-1:0] a,
    input logic                    a_used,
    input logic                    a_negate,
    input logic signed [WIDTH-1:0] b,
    input logic                    b_used,
    input logic                    b_negate
  );
    logic [WIDTH-1:0] a_term;
    logic [WIDTH-1:0] b_term;
    logic [WIDTH-1:0] partial_carry;
    a_term = (a & {WIDTH{a_used}}) ^ {WIDTH{a_negate}};
    b_term = (b & {WIDTH{b_used}}) ^ {WIDTH{b_negate}};
    partial_carry = {a_term[WIDTH-2:0] & b_term[WIDTH-2:0], a_negate};
    return WIDTH'(({a_term ^ b_term, 1'b1} + {partial_carry, b_negate}) >> 1);
  endfunction

  // Gain compensation; the scaled entry always fits WIDTH bits, so the sum
  // is formed at that width. Each tree gets its own copy of the mode
  // register, the y copy held inverted because synthesis merges registers
  // of equal input.
  logic                    x_comp_rotate;
  logic                    y_comp_hold;
  logic signed [WIDTH-1:0] x_comp;
  logic signed [WIDTH-1:0] y_comp;

  always_ff @(posedge clk) begin
    x_comp_rotate <= g_stage[MICRO_STAGES-1].stage_rotate;
    y_comp_hold <= !g_stage[MICRO_STAGES-1].stage_rotate;
  end

  qrd_gain_comp #(
    .WIDTH     (WIDTH),
    .SUM_WIDTH (WIDTH),
    .HYPERBOLIC(1'b0)
  ) u_x_comp (
    .mode (x_comp_rotate ? MODE_CIRCULAR : MODE_BYPASS),
    .value(x_stage[MICRO_STAGES-1]),
    .sum  (x_comp)
  );

  qrd_gain_comp #(
    .WIDTH     (WIDTH),
    .SUM_WIDTH (WIDTH),
    .HYPERBOLIC(1'b0)
  ) u_y_comp (
    .mode (y_comp_hold ? MODE_BYPASS : MODE_CIRCULAR),
    .value(y_stage[MICRO_STAGES-1]),
    .sum  (y_comp)
  );

  always_ff @(posedge clk) begin
    x_out <= x_comp;
    y_out <= y_comp;
  end

endmodule
