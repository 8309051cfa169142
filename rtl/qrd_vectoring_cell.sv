// Vectoring cell of the tile
//
// The phase step finds the direction bits that make a_r real and its
// magnitude; the angle step finds the direction bits of the real rotation by
// atan(|a_r| / gamma) and the next conversion factor. Instead of an unrolled
// pipeline we use an entry stage and a loop of LOOP_STAGES stages, each with
// SLOTS micro-rotation slots. A phase step passes the loop twice and an angle
// step three times, then both leave for the compensation stage. The schedule
// keeps two operations from meeting at loop stage 0 or at the compensation
// stage. The direction bits leave two at a time, a cycle after the slots that
// found them, with the tag that the operation brought in. The operation
// comes in a cycle ahead of its entry stage and is held in the entry
// register. Every stage register loads only when an operation enters it,
// behind a clock gate of its own.
module qrd_vectoring_cell
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  parameter int TAG_WIDTH = 3,
  localparam int PHASE_PAIRS = CIRCULAR_STEPS / 2,
  localparam int ANGLE_PAIRS = HYPERBOLIC_STEPS / 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        in_valid_next,
  input  logic                        in_angle_next,
  input  logic                        in_hyperbolic_next,
  input  logic [TAG_WIDTH-1:0]        in_tag_next,
  input  logic [A_WIDTH-1:0]          in_x_next,
  input  logic [A_WIDTH-1:0]          in_y_next,

  output logic [PHASE_PAIRS-1:0]                phase_pair_valid,
  output logic [PHASE_PAIRS-1:0][TAG_WIDTH-1:0] phase_pair_tag,
  output logic [1:0]                            phase_quadrant,
  output logic [CIRCULAR_STEPS-1:0]             phase_dirs,
  output logic [ANGLE_PAIRS-1:0]                angle_pair_valid,
  output logic [ANGLE_PAIRS-1:0][TAG_WIDTH-1:0] angle_pair_tag,
  output logic [HYPERBOLIC_STEPS-1:0]           angle_dirs,

  output logic                        out_phase_valid,
  output logic                        out_angle_valid,
  output logic [A_WIDTH-1:0]          out_value
);

  localparam int WIDTH = VECTORING_WIDTH;
  localparam int GUARD = VECTORING_GUARD;
  localparam int SLOTS = 2;
  localparam int LOOP_STAGES = 5;
  localparam int PASS = SLOTS * LOOP_STAGES;
  // Hyperbolic slots, the negative-index steps counting twice
  localparam int ANGLE_SLOTS = HYPERBOLIC_STEPS + NEGATIVE_STEPS;
  localparam int PHASE_PASSES = (CIRCULAR_STEPS - SLOTS + PASS - 1) / PASS;
  localparam int ANGLE_PASSES = (ANGLE_SLOTS - SLOTS + PASS - 1) / PASS;
  localparam int SUM_WIDTH = WIDTH + COMP_EXTRA;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - GUARD;
  // Slot pairs by which the angle step's positions trail the phase step's
  localparam int ANGLE_LAG = NEGATIVE_STEPS / SLOTS;

  typedef struct packed {
    logic                        valid;
    logic                        angle;
    logic                        hyperbolic;
    logic [1:0]                  pass;
    logic [TAG_WIDTH-1:0]        tag;
    logic [1:0]                  quadrant;
    logic [HYPERBOLIC_STEPS-1:0] dirs;
    logic signed [WIDTH-1:0]     x;
    logic signed [WIDTH-1:0]     y;
  } state_t;

  // Entry register, with guard bits and the quadrant of the phase step
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic                    turned_next;
  state_t                  entry_next;
  state_t                  entry_q;
  logic                    entry_valid_q;
  state_t                  entry;

  assign x_next = WIDTH'(signed'(in_x_next)) <<< GUARD;
  assign y_next = WIDTH'(signed'(in_y_next)) <<< GUARD;
  assign turned_next = !in_angle_next && x_next[WIDTH-1];

  always_comb begin
    entry_next = '0;
    entry_next.angle = in_angle_next;
    entry_next.hyperbolic = in_angle_next && in_hyperbolic_next;
    entry_next.tag = in_tag_next;
    entry_next.x = x_next;
    entry_next.y = y_next;
    if (turned_next) begin
      entry_next.quadrant = y_next[WIDTH-1] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= in_valid_next;
    end
  end

  logic entry_clk;

  qrd_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (in_valid_next),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= entry_next;
  end

  always_comb begin
    entry = entry_q;
    entry.valid = entry_valid_q;
  end

  // Slot configuration {pass, hyperbolic}, one-hot
  function automatic logic [7:0] configuration_of(input logic [1:0] pass, input logic hyperbolic);
    return 8'(1) << {pass, hyperbolic};
  endfunction

  // Entry slot 0
  // The quadrant turn, (y, -x) or (-y, x), is folded into the first
  // micro-rotation, whose shift is 0 in both modes, so that no negation
  // runs ahead of its adders. Each result is then a sum of x and y, either
  // of them inverted, with up to two carries in. A half-adder row takes the
  // second carry, so the sum is still one adder deep.
  logic zero_next;
  logic one_next;
  logic two_next;
  logic subtract_x_next;
  logic subtract_y_next;

  assign zero_next = !turned_next;
  assign one_next = turned_next && !y_next[WIDTH-1];
  assign two_next = turned_next && y_next[WIDTH-1];
  assign subtract_x_next = y_next[WIDTH-1] ^ entry_next.hyperbolic;
  assign subtract_y_next = !y_next[WIDTH-1];

  // Operand selects of x1 = x0 + d*y0 and y1 = y0 - d*x0 as a + b plus two
  // carries, decoded before the entry register. The y side is held
  // inverted, because its a selects equal the x side's and would be merged.
  logic [2:0] x_a_select;
  logic [2:0] x_b_select;
  logic [2:0] y_a_select_inverted;
  logic [1:0] y_b_select_inverted;
  logic       x_carry_a;
  logic       x_carry_b;
  logic       y_carry_a;
  logic       one_held;
  logic       two_held;
  logic       subtract_y_held;
  logic       low_zero;

  always_ff @(posedge entry_clk) begin
    x_a_select <= {two_next, one_next, zero_next};
    x_b_select <= {turned_next, zero_next && subtract_x_next, zero_next && !subtract_x_next};
    y_a_select_inverted <= ~{two_next, one_next, zero_next};
    y_b_select_inverted <= ~{zero_next && subtract_y_next, zero_next && !subtract_y_next};
    x_carry_a <= two_next;
    x_carry_b <= turned_next || subtract_x_next;
    y_carry_a <= one_next;
    one_held <= one_next;
    two_held <= two_next;
    subtract_y_held <= zero_next && subtract_y_next;
    low_zero <= (x_next[WIDTH-2:0] == '0);
  end

  // For x = -2^34 in the first turned quadrant, -x is negative, which
  // reverses the direction. x - y and y - x then equal x + y and y + x, so
  // only y1 changes, and the zero test of the lower bits is registered
  // alone to keep it off the input path.
  logic                    first_minimum;
  logic                    first_positive;
  logic [3:0]              y_b_select;
  logic                    y_carry_b;

  assign first_minimum = one_held && low_zero;
  assign first_positive = subtract_y_held || (one_held && !low_zero);
  assign y_b_select = {(one_held && !low_zero) || two_held, first_minimum, ~y_b_select_inverted};
  assign y_carry_b = two_held || first_positive;

  logic signed [WIDTH-1:0] x_first_a;
  logic signed [WIDTH-1:0] x_first_b;
  logic signed [WIDTH-1:0] y_first_a;
  logic signed [WIDTH-1:0] y_first_b;

  // x: x, y or ~y plus y, ~y or ~x
  assign x_first_a = ({WIDTH{x_a_select[0]}} & entry.x) | ({WIDTH{x_a_select[1]}} & entry.y) |
                     ({WIDTH{x_a_select[2]}} & ~entry.y);
  assign x_first_b = ({WIDTH{x_b_select[0]}} & entry.y) | ({WIDTH{x_b_select[1]}} & ~entry.y) |
                     ({WIDTH{x_b_select[2]}} & ~entry.x);

  // y: y, ~x or x plus x, ~x, y or ~y
  assign y_first_a = ({WIDTH{!y_a_select_inverted[0]}} & entry.y) |
                     ({WIDTH{!y_a_select_inverted[1]}} & ~entry.x) |
                     ({WIDTH{!y_a_select_inverted[2]}} & entry.x);
  assign y_first_b = ({WIDTH{y_b_select[0]}} & entry.x) | ({WIDTH{y_b_select[1]}} & ~entry.x) |
                     ({WIDTH{y_b_select[2]}} & entry.y) | ({WIDTH{y_b_select[3]}} & ~entry.y);

  logic signed [WIDTH-1:0] x_first;
  logic signed [WIDTH-1:0] y_first;

  assign x_first = (x_first_a ^ x_first_b) + {x_first_a[WIDTH-2:0] & x_first_b[WIDTH-2:0], x_carry_a} +
                   WIDTH'(x_carry_b);
  assign y_first = (y_first_a ^ y_first_b) + {y_first_a[WIDTH-2:0] & y_first_b[WIDTH-2:0], y_carry_a} +
                   WIDTH'(y_carry_b);

  // Entry slot 1. A second half takes the pair that entered slot 0, which
  // an angle step never turns.
  state_t after_entry;

  logic signed [WIDTH-1:0]     after_entry_x;
  logic signed [WIDTH-1:0]     after_entry_y;
  logic [HYPERBOLIC_STEPS-1:0] after_entry_dirs;

  always_comb begin
    after_entry = entry;
    after_entry.x = after_entry_x;
    after_entry.y = after_entry_y;
    after_entry.dirs = after_entry_dirs;
  end

  qrd_vectoring_group #(
    .WIDTH(WIDTH),
    .FIRST_SLOT(1),
    .PASS_SPAN(0),
    .SLOT_COUNT(SLOTS - 1)
  ) u_entry (
    .configuration(configuration_of(2'd0, entry.hyperbolic)),
    .first_x_select(configuration_of(2'd0, entry.hyperbolic)),
    .first_y_select(configuration_of(2'd0, entry.hyperbolic)),
    .x_in(x_first),
    .y_in(y_first),
    .kept_x_in(entry.x),
    .kept_y_in(entry.y),
    .kept_g_in(!entry.y[WIDTH-1]),
    .dirs_in(HYPERBOLIC_STEPS'(first_positive)),
    .x_out(after_entry_x),
    .y_out(after_entry_y),
    .dirs_out(after_entry_dirs)
  );

  // Loop stages
  state_t     stage [LOOP_STAGES];
  state_t     after_stage [LOOP_STAGES];
  logic [7:0] x_select_q [LOOP_STAGES];
  logic [7:0] y_select_q [LOOP_STAGES];

  for (genvar s = 0; s < LOOP_STAGES; s++) begin : g_loop
    logic signed [WIDTH-1:0]     x;
    logic signed [WIDTH-1:0]     y;
    logic [HYPERBOLIC_STEPS-1:0] dirs;

    qrd_vectoring_group #(
      .WIDTH(WIDTH),
      .FIRST_SLOT(SLOTS * (s + 1)),
      .PASS_SPAN(PASS),
      .SLOT_COUNT(SLOTS)
    ) u_group (
      .configuration(configuration_of(stage[s].pass, stage[s].hyperbolic)),
      .first_x_select(x_select_q[s]),
      .first_y_select(y_select_q[s]),
      .x_in(stage[s].x),
      .y_in(stage[s].y),
      .kept_x_in('0),
      .kept_y_in('0),
      .kept_g_in(1'b0),
      .dirs_in(stage[s].dirs),
      .x_out(x),
      .y_out(y),
      .dirs_out(dirs)
    );

    always_comb begin
      after_stage[s] = stage[s];
      after_stage[s].x = x;
      after_stage[s].y = y;
      after_stage[s].dirs = dirs;
    end
  end

  // An operation leaves the last stage for another pass until its slots are
  // done; the loop has priority over a new entry, which the schedule never
  // offers in that cycle
  state_t last;
  logic   finished;
  logic   recirculate;

  assign last = after_stage[LOOP_STAGES-1];
  assign finished = last.pass == (last.angle ? 2'(ANGLE_PASSES - 1) : 2'(PHASE_PASSES - 1));
  assign recirculate = last.valid && !finished;

  logic   valid_q [LOOP_STAGES];
  state_t stage_q [LOOP_STAGES];

  always_comb begin
    for (int s = 0; s < LOOP_STAGES; s++) begin
      stage[s] = stage_q[s];
      stage[s].valid = valid_q[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LOOP_STAGES; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= recirculate || after_entry.valid;
      for (int s = 1; s < LOOP_STAGES; s++) begin
        valid_q[s] <= after_stage[s-1].valid;
      end
    end
  end

  // The operand selects of each stage's first slot are decoded a stage
  // ahead and held in registers, so that its adders start from flops. The x
  // selects shift along with the step, and the y selects are decoded anew
  // from the pass and mode fields, so that synthesis does not merge the two
  // copies and double the load of each register. The later slots decode the
  // fields in the cycle, because their operands wait for the first slot's
  // adders anyway.
  logic [1:0] pass_next;
  logic       hyperbolic_next;

  assign pass_next = recirculate ? last.pass + 2'd1 : 2'd0;
  assign hyperbolic_next = recirculate ? last.hyperbolic : after_entry.hyperbolic;

  logic loop_load [LOOP_STAGES];
  logic loop_clk [LOOP_STAGES];

  assign loop_load[0] = recirculate || after_entry.valid;

  for (genvar s = 0; s < LOOP_STAGES; s++) begin : g_loop_gate
    if (s > 0) begin : g_link
      assign loop_load[s] = valid_q[s-1];
    end

    qrd_clock_gate u_gate (
      .clk      (clk),
      .enable   (loop_load[s]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(loop_clk[s])
    );
  end

  // Each stage is clocked on its own, so its registers are kept apart from
  // the arrays, which synthesis would otherwise collect into one memory
  for (genvar s = 0; s < LOOP_STAGES; s++) begin : g_loop_load
    state_t     state_value;
    logic [7:0] x_select_value;
    logic [7:0] y_select_value;

    if (s == 0) begin : g_entry
      always_ff @(posedge loop_clk[s]) begin
        if (recirculate) begin
          state_value <= last;
          state_value.pass <= last.pass + 2'd1;
          x_select_value <= configuration_of(last.pass + 2'd1, last.hyperbolic);
        end else begin
          state_value <= after_entry;
          x_select_value <= configuration_of(2'd0, after_entry.hyperbolic);
        end
        y_select_value <= configuration_of(pass_next, hyperbolic_next);
      end
    end else begin : g_link
      always_ff @(posedge loop_clk[s]) begin
        state_value <= after_stage[s-1];
        x_select_value <= x_select_q[s-1];
        y_select_value <= configuration_of(stage[s-1].pass, stage[s-1].hyperbolic);
      end
    end

    assign stage_q[s] = state_value;
    assign x_select_q[s] = x_select_value;
    assign y_select_q[s] = y_select_value;
  end

  // Exit register, then compensation, rounding and saturation
  state_t done;
  logic   done_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= last.valid && finished;
    end
  end

  logic exit_clk;

  qrd_clock_gate u_exit_gate (
    .clk      (clk),
    .enable   (last.valid && finished),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    done <= last;
  end

  // Both compensations are formed with fixed modes and the sum is picked
  // afterwards, so the mode flag drives one mux instead of every term.
  logic signed [SUM_WIDTH-1:0]   circular_sum;
  logic signed [SUM_WIDTH-1:0]   hyperbolic_sum;
  logic signed [SUM_WIDTH-1:0]   comp_sum;

  qrd_gain_comp #(
    .WIDTH(WIDTH),
    .HYPERBOLIC(1'b0)
  ) u_comp_circular (
    .mode(MODE_CIRCULAR),
    .value(done.x),
    .sum(circular_sum)
  );

  qrd_gain_comp #(
    .WIDTH(WIDTH),
    .HYPERBOLIC(1'b1)
  ) u_comp_hyperbolic (
    .mode(MODE_HYPERBOLIC),
    .value(done.x),
    .sum(hyperbolic_sum)
  );

  assign comp_sum = done.hyperbolic ? hyperbolic_sum : circular_sum;

  // rne(sum, GUARD), then saturation to A_WIDTH. The range check looks at the
  // sum before the increment, and only the largest value can overflow with it.
  logic signed [ROUNDED_WIDTH-1:0] kept;
  logic [GUARD-1:0]                fraction;
  logic                            round_up;
  logic                            above;
  logic                            below;
  logic [A_WIDTH-1:0]              value;

  assign kept = comp_sum[SUM_WIDTH-1:GUARD];
  assign fraction = comp_sum[GUARD-1:0];
  assign round_up = fraction[GUARD-1] && ((fraction[GUARD-2:0] != '0) || kept[0]);

  assign above = !kept[ROUNDED_WIDTH-1] &&
                 ((kept[ROUNDED_WIDTH-2:A_WIDTH-1] != '0) || (round_up && (&kept[A_WIDTH-2:0])));
  assign below = kept[ROUNDED_WIDTH-1] && !(&kept[ROUNDED_WIDTH-2:A_WIDTH-1]);

  always_comb begin
    if (above) begin
      value = {1'b0, {(A_WIDTH - 1){1'b1}}};
    end else if (below) begin
      value = {1'b1, {(A_WIDTH - 1){1'b0}}};
    end else begin
      value = kept[A_WIDTH-1:0] + A_WIDTH'(round_up);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase_valid <= 1'b0;
      out_angle_valid <= 1'b0;
    end else begin
      out_phase_valid <= done_valid && !done.angle;
      out_angle_valid <= done_valid && done.angle;
    end
  end

  logic value_clk;

  qrd_clock_gate u_value_gate (
    .clk      (clk),
    .enable   (done_valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    out_value <= value;
  end

  // Direction pairs. Slot pair m of an operation (slots 2m and 2m+1) ends in
  // loop register m mod LOOP_STAGES with pass m / LOOP_STAGES, or in the exit
  // register after the last pass, and pair j leaves from there. The angle
  // step's pairs are in the angle rotator's position order, where positions
  // 2j and 2j+1 are complete after slot pair j + ANGLE_LAG.
  function automatic int circular_position(input int index);
    int position;
    int placed;
    position = NEGATIVE_STEPS - 1;
    placed = 0;
    while (placed < index) begin
      position++;
      if (position >= HYPERBOLIC_STEPS) begin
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

  if ((SLOTS != 2) || (CIRCULAR_STEPS != SLOTS * PHASE_PAIRS) || (HYPERBOLIC_STEPS != SLOTS * ANGLE_PAIRS) ||
      (PHASE_PAIRS - 1 != LOOP_STAGES * PHASE_PASSES) ||
      (ANGLE_PAIRS - 1 + ANGLE_LAG != LOOP_STAGES * ANGLE_PASSES)) begin : g_pair_check
    $error("direction pairs do not match the slots of the vectoring loop");
  end

  for (genvar j = 0; j < PHASE_PAIRS; j++) begin : g_phase_pair
    localparam int PASS_INDEX = j / LOOP_STAGES;

    if (PASS_INDEX == PHASE_PASSES) begin : g_exit
      assign phase_pair_valid[j] = done_valid && !done.angle;
      assign phase_pair_tag[j] = done.tag;
      assign phase_dirs[SLOTS*j +: SLOTS] = done.dirs[SLOTS*j +: SLOTS];
    end else begin : g_loop
      localparam int STAGE = j % LOOP_STAGES;

      assign phase_pair_valid[j] = stage[STAGE].valid && !stage[STAGE].angle &&
                                   (stage[STAGE].pass == 2'(PASS_INDEX));
      assign phase_pair_tag[j] = stage[STAGE].tag;
      assign phase_dirs[SLOTS*j +: SLOTS] = stage[STAGE].dirs[SLOTS*j +: SLOTS];
    end
  end

  assign phase_quadrant = stage[0].quadrant;

  for (genvar j = 0; j < ANGLE_PAIRS; j++) begin : g_angle_pair
    localparam int SLOT_PAIR = j + ANGLE_LAG;
    localparam int PASS_INDEX = SLOT_PAIR / LOOP_STAGES;

    state_t source;
    logic   source_valid;

    if (PASS_INDEX == ANGLE_PASSES) begin : g_exit
      assign source = done;
      assign source_valid = done_valid;
    end else begin : g_loop
      assign source = stage[SLOT_PAIR % LOOP_STAGES];
      assign source_valid = source.valid && (source.pass == 2'(PASS_INDEX));
    end

    assign angle_pair_valid[j] = source_valid && source.angle;
    assign angle_pair_tag[j] = source.tag;

    for (genvar u = 0; u < SLOTS; u++) begin : g_position
      localparam int POSITION = SLOTS * j + u;
      localparam int INDEX = circular_index(POSITION);

      if (INDEX >= 0) begin : g_shared
        assign angle_dirs[POSITION] = source.hyperbolic ? source.dirs[POSITION] : source.dirs[INDEX];
      end else begin : g_hyperbolic_only
        assign angle_dirs[POSITION] = source.hyperbolic && source.dirs[POSITION];
      end
    end
  end

endmodule
