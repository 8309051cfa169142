// Angle rotator of the rotation cell
//
// Applies a circular or hyperbolic real rotation, given as direction bits from
// the vectoring cell, to one pair (x, y). The micro-rotations run
// STEPS_PER_STAGE to a pipeline stage, then the gain compensation with most
// of its final addition takes one stage, and rounding and saturation another.
// The direction bits are in position order in both modes. Each stage takes
// its bits and the pair's mode a cycle early, from `dirs_next` and
// `mode_next`, and registers its operand controls already decoded, so that
// the adders start from registers. In bypass every micro-rotation and the
// compensation pass the pair unchanged. Each stage's registers sit behind a
// clock gate that opens only when the stage takes a pair, and the controls
// of a stage load with the stage ahead of it.
module qrd_angle_rotator
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = ANGLE_ROTATOR_WIDTH,
  parameter int GUARD = ROTATOR_GUARD,
  parameter int X_WIDTH = Z_WIDTH,
  parameter int Y_IN_WIDTH = PHASE_ROTATOR_WIDTH,
  parameter int Y_OUT_WIDTH = L_WIDTH,
  parameter int STEPS_PER_STAGE = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          valid_next,
  input  logic [1:0]                    mode_next,
  input  logic [HYPERBOLIC_STEPS-1:0]   dirs_next,
  input  logic signed [X_WIDTH-1:0]     x_in,
  input  logic signed [Y_IN_WIDTH-1:0]  y_in,
  output logic signed [X_WIDTH-1:0]     x_out,
  output logic signed [Y_OUT_WIDTH-1:0] y_out
);

  localparam int POSITIONS = HYPERBOLIC_STEPS;
  localparam int MICRO_STAGES = (POSITIONS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int LATENCY = MICRO_STAGES + 2;
  localparam int SUM_WIDTH = WIDTH + COMP_EXTRA;
  localparam logic signed [WIDTH-1:0] ZERO = '0;

  // Valid of each stage and the clock of each load. Load 0 takes the
  // pair's mode and the first controls a cycle ahead, load s + 1 stage s's
  // registers with the controls of stage s + 1, then come the compensation
  // and the output.
  logic [LATENCY-1:0] valid;
  logic [LATENCY:0]   load;
  logic               load_clk [LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], valid_next};
    end
  end

  assign load = {valid, valid_next};

  for (genvar k = 0; k <= LATENCY; k++) begin : g_load
    qrd_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[k]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(load_clk[k])
    );
  end

  // Circular micro-rotation i sits at the hyperbolic position of equal
  // shift, and shift 0 at the last negative-index position, so both modes
  // use the same operand wiring. Order within each mode is kept. The
  // vectoring cell places the circular direction bits by the same rule.
  function automatic int circular_position(input int index);
    int position;
    int placed;
    position = NEGATIVE_STEPS - 1;
    placed = 0;
    while (placed < index) begin
      position++;
      if (position >= POSITIONS) begin
        return -1;
      end
      if (HYPERBOLIC_SHIFT[position] == placed + 1) begin
        placed++;
      end
    end
    return position;
  endfunction

  function automatic int circular_index(input int position);
    for (int i = 0; i < CIRCULAR_STEPS; i++) begin
      if (circular_position(i) == position) begin
        return i;
      end
    end
    return -1;
  endfunction

  if (circular_position(CIRCULAR_STEPS - 1) < 0) begin : g_table_check
    $error("circular sequence does not fit the hyperbolic positions");
  end

  // Stage registers after each group of micro-rotations
  logic signed [WIDTH-1:0]     x_stage [MICRO_STAGES];
  logic signed [WIDTH-1:0]     y_stage [MICRO_STAGES];
  logic [1:0]                  mode_stage [MICRO_STAGES];
  logic [1:0]                  entry_mode;

  always_ff @(posedge load_clk[0]) begin
    entry_mode <= mode_next;
  end

  for (genvar s = 0; s < MICRO_STAGES; s++) begin : g_stage
    logic signed [WIDTH-1:0] x_start;
    logic signed [WIDTH-1:0] y_start;
    logic [1:0]              stage_mode;
    logic [1:0]              arriving_mode;
    logic                    arriving_circular;
    logic                    arriving_hyperbolic;

    if (s == 0) begin : g_entry
      assign x_start = WIDTH'(x_in) <<< GUARD;
      assign y_start = WIDTH'(y_in);
      assign stage_mode = entry_mode;
      assign arriving_mode = mode_next;
    end else begin : g_link
      assign x_start = x_stage[s-1];
      assign y_start = y_stage[s-1];
      assign stage_mode = mode_stage[s-1];
      assign arriving_mode = g_stage[s-1].stage_mode;
    end

    // Mode of the pair that enters this stage in the next cycle
    assign arriving_circular = (arriving_mode == MODE_CIRCULAR);
    assign arriving_hyperbolic = (arriving_mode == MODE_HYPERBOLIC);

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

      if (P >= POSITIONS) begin : g_idle
        assign x_after = x_before;
        assign y_after = y_before;
      end else begin : g_micro
        localparam bit SHARED = (circular_index(P) >= 0);
        localparam bit NEGATIVE = (P < NEGATIVE_STEPS);
        localparam int SHIFT = NEGATIVE ? 0 : HYPERBOLIC_SHIFT[P];
        localparam int MINOR_SHIFT = HYPERBOLIC_SHIFT[P];

        // Stage 0 selects the result after the adder, so that its operands
        // need no gating. Later stages gate the operands, which is smaller.
        localparam bit SELECT_AFTER = (s == 0);

        // Controls for the next cycle, decoded now
        logic next_active;
        logic next_enable;
        logic next_x_negate;
        logic next_y_negate;
        logic next_minor_enable;
        logic next_minor_negate;

        assign next_active = arriving_hyperbolic || (SHARED && arriving_circular);
        assign next_enable = SELECT_AFTER || next_active;
        assign next_x_negate = next_enable && (SHARED ? (dirs_next[P] ^ arriving_circular) : dirs_next[P]);
        assign next_y_negate = next_enable && dirs_next[P];
        assign next_minor_enable = arriving_hyperbolic || (SELECT_AFTER && !SHARED);
        assign next_minor_negate = next_minor_enable && !dirs_next[P];

        // Each control word gets registers of its own for the x and the y
        // side. Synthesis would merge registers of equal input across both
        // sides and both rotators of the cell, and with them their fan-out,
        // so each register is kept.
        logic                    x_active;
        logic                    y_active;
        logic                    x_enable;
        logic                    y_enable;
        logic                    x_operand_negate;
        logic                    y_operand_negate;
        logic                    x_minor_enable;
        logic                    y_minor_enable;
        logic                    x_minor_negate;
        logic                    y_minor_negate;

        (* keep *) always_ff @(posedge load_clk[s]) x_operand_negate <= next_x_negate;
        (* keep *) always_ff @(posedge load_clk[s]) y_operand_negate <= next_y_negate;

        if (SELECT_AFTER) begin : g_active
          (* keep *) always_ff @(posedge load_clk[s]) x_active <= next_active;
          (* keep *) always_ff @(posedge load_clk[s]) y_active <= next_active;
          assign x_enable = 1'b1;
          assign y_enable = 1'b1;
        end else begin : g_enable
          (* keep *) always_ff @(posedge load_clk[s]) x_enable <= next_enable;
          (* keep *) always_ff @(posedge load_clk[s]) y_enable <= next_enable;
          assign x_active = x_enable;
          assign y_active = y_enable;
        end

        if (NEGATIVE) begin : g_minor_controls
          if (SELECT_AFTER && !SHARED) begin : g_minor_always
            assign x_minor_enable = 1'b1;
            assign y_minor_enable = 1'b1;
          end else begin : g_minor_mode
            (* keep *) always_ff @(posedge load_clk[s]) x_minor_enable <= next_minor_enable;
            (* keep *) always_ff @(posedge load_clk[s]) y_minor_enable <= next_minor_enable;
          end
          (* keep *) always_ff @(posedge load_clk[s]) x_minor_negate <= next_minor_negate;
          (* keep *) always_ff @(posedge load_clk[s]) y_minor_negate <= next_minor_negate;
        end else begin : g_no_minor
          assign x_minor_enable = 1'b0;
          assign y_minor_enable = 1'b0;
          assign x_minor_negate = 1'b0;
          assign y_minor_negate = 1'b0;
        end

        logic signed [WIDTH-1:0] x_operand;
        logic signed [WIDTH-1:0] y_operand;
        logic signed [WIDTH-1:0] x_rotated;
        logic signed [WIDTH-1:0] y_rotated;

        // Circular: x + d*(y >>> i), y - d*(x >>> i); hyperbolic: x - g*(y >>> s), y - g*(x >>> s)
        assign x_operand = x_enable ? (y_before >>> SHIFT) : ZERO;
        assign y_operand = y_enable ? (x_before >>> SHIFT) : ZERO;

        if (NEGATIVE) begin : g_negative
          // The factor (1 - 2^-k) brings a third operand, folded in by a
          // carry-save row so that the step stays one adder deep
          logic signed [WIDTH-1:0] x_minor;
          logic signed [WIDTH-1:0] y_minor;

          assign x_minor = x_minor_enable ? (y_before >>> MINOR_SHIFT) : ZERO;
          assign y_minor = y_minor_enable ? (x_before >>> MINOR_SHIFT) : ZERO;

          assign x_rotated = add3(x_before, x_operand, x_operand_negate, x_minor, x_minor_negate);
          assign y_rotated = add3(y_before, y_operand, y_operand_negate, y_minor, y_minor_negate);
        end else begin : g_positive
          assign x_rotated = add2(x_before, x_operand, x_operand_negate);
          assign y_rotated = add2(y_before, y_operand, y_operand_negate);
        end

        if (SELECT_AFTER) begin : g_select
          assign x_after = x_active ? x_rotated : x_before;
          assign y_after = y_active ? y_rotated : y_before;
        end else begin : g_gated
          assign x_after = x_rotated;
          assign y_after = y_rotated;
        end
      end
    end

    // Each stage is clocked on its own, so its registers are kept apart from
    // the arrays, which synthesis would otherwise collect into one memory
    logic signed [WIDTH-1:0] x_value;
    logic signed [WIDTH-1:0] y_value;
    logic [1:0]              mode_value;

    always_ff @(posedge load_clk[s+1]) begin
      x_value <= g_step[STEPS_PER_STAGE-1].x_after;
      y_value <= g_step[STEPS_PER_STAGE-1].y_after;
      mode_value <= stage_mode;
    end

    assign x_stage[s] = x_value;
    assign y_stage[s] = y_value;
    assign mode_stage[s] = mode_value;
  end

  // Each compensation tree gets its own mode register. The y copy is held
  // inverted, because synthesis merges registers of equal input.
  logic [1:0] x_comp_mode;
  logic [1:0] y_comp_mode_n;

  always_ff @(posedge load_clk[MICRO_STAGES]) begin
    x_comp_mode <= g_stage[MICRO_STAGES-1].stage_mode;
    y_comp_mode_n <= ~g_stage[MICRO_STAGES-1].stage_mode;
  end

  // a + b or a - b with a single adder
  function automatic logic signed [WIDTH-1:0] add2(
    input logic signed [WIDTH-1:0] a,
    input logic signed [WIDTH-1:0] b,
    input logic                    negate
  );
    return WIDTH'(({a, 1'b1} + {b ^ {WIDTH{negate}}, negate}) >> 1);
  endfunction

  // a +/- b +/- c through one carry-save row
  function automatic logic signed [WIDTH-1:0] add3(
    input logic signed [WIDTH-1:0] a,
    input logic signed [WIDTH-1:0] b,
    input logic                    b_negate,
    input logic signed [WIDTH-1:0] c,
    input logic                    c_negate
  );
    logic [WIDTH-1:0] b_term;
    logic [WIDTH-1:0] c_term;
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    b_term = b ^ {WIDTH{b_negate}};
    c_term = c ^ {WIDTH{c_negate}};
    partial_sum = a ^ b_term ^ c_term;
    partial_carry = {(a[WIDTH-2:0] & b_term[WIDTH-2:0]) | (a[WIDTH-2:0] & c_term[WIDTH-2:0]) |
                     (b_term[WIDTH-2:0] & c_term[WIDTH-2:0]), b_negate};
    return WIDTH'(({partial_sum, 1'b1} + {partial_carry, c_negate}) >> 1);
  endfunction

  // Gain compensation, with half an output LSB added for the rounding. This
  // stage also adds up every bit below the saturation field, so the rounding
  // stage reads its output bits from registers. Above that, the stage keeps
  // only whether the field fits and its sign, each for both values of the
  // carry into the field, and the registered carry picks one.
  logic [SUM_WIDTH-1:0] x_sum_row;
  logic [SUM_WIDTH-1:0] x_carry_row;
  logic [SUM_WIDTH-1:0] y_sum_row;
  logic [SUM_WIDTH-1:0] y_carry_row;

  qrd_gain_comp #(
    .WIDTH     (WIDTH),
    .BIAS      (1 << (GUARD - 1)),
    .CARRY_SAVE(1'b1)
  ) u_x_comp (
    .mode (x_comp_mode),
    .value(x_stage[MICRO_STAGES-1]),
    .sum  ({x_carry_row, x_sum_row})
  );

  qrd_gain_comp #(
    .WIDTH     (WIDTH),
    .BIAS      (1 << (GUARD - 1)),
    .CARRY_SAVE(1'b1)
  ) u_y_comp (
    .mode (~y_comp_mode_n),
    .value(y_stage[MICRO_STAGES-1]),
    .sum  ({y_carry_row, y_sum_row})
  );

  // Saturation fields: the top bits of the sum that must all equal its sign
  localparam int X_FIELD = X_WIDTH - 1 + GUARD;
  localparam int Y_FIELD = Y_OUT_WIDTH - 1 + GUARD;
  localparam int X_FIELD_WIDTH = SUM_WIDTH - X_FIELD;
  localparam int Y_FIELD_WIDTH = SUM_WIDTH - Y_FIELD;

  logic [X_FIELD:0]           x_low_sum;
  logic [Y_FIELD:0]           y_low_sum;
  logic [X_FIELD_WIDTH-1:0]   x_field_sum;
  logic [X_FIELD_WIDTH-1:0]   x_field_carry;
  logic [Y_FIELD_WIDTH-1:0]   y_field_sum;
  logic [Y_FIELD_WIDTH-1:0]   y_field_carry;

  assign x_low_sum = x_sum_row[X_FIELD-1:0] + x_carry_row[X_FIELD-1:0];
  assign y_low_sum = y_sum_row[Y_FIELD-1:0] + y_carry_row[Y_FIELD-1:0];
  assign x_field_sum = x_sum_row[SUM_WIDTH-1:X_FIELD];
  assign x_field_carry = x_carry_row[SUM_WIDTH-1:X_FIELD];
  assign y_field_sum = y_sum_row[SUM_WIDTH-1:Y_FIELD];
  assign y_field_carry = y_carry_row[SUM_WIDTH-1:Y_FIELD];

  logic [X_FIELD-1:0] x_low;
  logic               x_low_carry;
  logic [1:0]         x_fits;
  logic [1:0]         x_sign;
  logic [Y_FIELD-1:0] y_low;
  logic               y_low_carry;
  logic [1:0]         y_fits;
  logic [1:0]         y_sign;

  always_ff @(posedge load_clk[MICRO_STAGES+1]) begin
    {x_low_carry, x_low} <= x_low_sum;
    {y_low_carry, y_low} <= y_low_sum;
    for (int carry = 0; carry < 2; carry++) begin
      x_fits[carry] <= field_fits(X_FIELD_WIDTH, x_field_sum, x_field_carry, 1'(carry));
      x_sign[carry] <= field_sign(X_FIELD_WIDTH, x_field_sum, x_field_carry, 1'(carry));
      y_fits[carry] <= field_fits(Y_FIELD_WIDTH, y_field_sum, y_field_carry, 1'(carry));
      y_sign[carry] <= field_sign(Y_FIELD_WIDTH, y_field_sum, y_field_carry, 1'(carry));
    end
  end

  // Whether a + b + carry, over the low `width` bits, is all zeros or all
  // ones. Each bit is tested against the carry that it would take if the
  // sum had that value, which needs no carry chain.
  function automatic logic field_fits(
    input int                     width,
    input logic [SUM_WIDTH-1:0]   a,
    input logic [SUM_WIDTH-1:0]   b,
    input logic                   carry
  );
    logic zeros;
    logic ones;
    zeros = ((a[0] ^ b[0]) == carry);
    ones = ((a[0] ^ b[0]) != carry);
    for (int i = 1; i < width; i++) begin
      zeros &= ((a[i] ^ b[i]) == (a[i-1] | b[i-1]));
      ones &= ((a[i] ^ b[i]) != (a[i-1] & b[i-1]));
    end
    return zeros || ones;
  endfunction

  function automatic logic field_sign(
    input int                     width,
    input logic [SUM_WIDTH-1:0]   a,
    input logic [SUM_WIDTH-1:0]   b,
    input logic                   carry
  );
    logic [SUM_WIDTH-1:0] total;
    total = a + b + SUM_WIDTH'(carry);
    return total[width-1];
  endfunction

  // Round to nearest even, then saturate. The sum already holds the half
  // LSB, so truncation rounds half up, and a tie (all dropped bits of the
  // biased sum zero) clears the LSB. A cleared LSB never changes whether the
  // value fits. The top output bit is the sign in both cases.
  logic x_fit;
  logic y_fit;
  logic x_negative;
  logic y_negative;
  logic x_tie;
  logic y_tie;

  assign x_fit = x_fits[x_low_carry];
  assign y_fit = y_fits[y_low_carry];
  assign x_negative = x_sign[x_low_carry];
  assign y_negative = y_sign[y_low_carry];
  assign x_tie = (x_low[GUARD-1:0] == '0);
  assign y_tie = (y_low[GUARD-1:0] == '0);

  always_ff @(posedge load_clk[LATENCY]) begin
    if (x_fit) begin
      x_out <= {x_negative, x_low[X_FIELD-1:GUARD+1], x_low[GUARD] && !x_tie};
    end else begin
      x_out <= {x_negative, {(X_WIDTH - 1){!x_negative}}};
    end

    if (y_fit) begin
      y_out <= {y_negative, y_low[Y_FIELD-1:GUARD+1], y_low[GUARD] && !y_tie};
    end else begin
      y_out <= {y_negative, {(Y_OUT_WIDTH - 1){!y_negative}}};
    end
  end

endmodule
