// Phase rotator of the rotation cell
//
// Rotates a factor entry by the phase that the vectoring cell found for its
// row: the quadrant step and circular micro-rotations 0 to 21, given as
// direction bits, followed by the circular gain compensation. The quadrant
// step is merged into micro-rotation 0, which has no shift, so the pair runs
// through 22 adders. Each stage takes its bits a cycle early from
// `dirs_next`, stage 0 the quadrant and the mode with them, and registers
// every operand's add and subtract controls already decoded, so that the
// adders start from registers. In bypass the entry passes unrotated and
// unscaled. Each stage's registers sit behind a clock gate that opens only
// when the stage takes an entry, and the controls of a stage load with the
// stage ahead of it.
module qrd_phase_rotator
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = PHASE_ROTATOR_WIDTH,
  parameter int GUARD = ROTATOR_GUARD,
  parameter int IN_WIDTH = L_WIDTH,
  parameter int STEPS_PER_STAGE = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic                       valid_next,
  input  logic [1:0]                 mode_next,
  input  logic [1:0]                 quadrant_next,
  input  logic [CIRCULAR_STEPS-1:0]  dirs_next,
  input  logic signed [IN_WIDTH-1:0] x_in,
  input  logic signed [IN_WIDTH-1:0] y_in,
  output logic signed [WIDTH-1:0]    x_out,
  output logic signed [WIDTH-1:0]    y_out
);

  localparam int POSITIONS = CIRCULAR_STEPS;
  localparam int MICRO_STAGES = (POSITIONS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int LATENCY = MICRO_STAGES + 1;

  // Valid of each stage and the clock of each load. Load 0 takes the
  // entry's controls a cycle ahead, load s + 1 stage s's registers with the
  // controls of stage s + 1, and the last load the output.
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

  // Quadrant step and micro-rotation 0, decoded for the next cycle
  logic entry_rotate_next;
  logic add_first;
  logic x_x_negate;
  logic x_y_used;
  logic x_y_negate;
  logic y_x_used;
  logic y_x_negate;
  logic y_y_negate;

  assign entry_rotate_next = (mode_next == MODE_CIRCULAR);
  assign add_first = dirs_next[0];

  // quadrant 1: (y, -x), quadrant 2: (-y, x), then x' = x +/- y, y' = y -/+ x
  always_comb begin
    x_y_used = entry_rotate_next;
    y_x_used = entry_rotate_next;
    if (!entry_rotate_next) begin
      x_x_negate = 1'b0;
      x_y_negate = 1'b0;
      y_x_negate = 1'b0;
      y_y_negate = 1'b0;
    end else if (quadrant_next == 2'd1) begin
      x_x_negate = add_first;
      x_y_negate = 1'b0;
      y_x_negate = 1'b1;
      y_y_negate = add_first;
    end else if (quadrant_next == 2'd2) begin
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

  // Every operand is added, subtracted or left out by two registered
  // controls, and an operand that is always used by its subtract control
  // alone. The x and y sums need the same controls in swapped roles, and
  // synthesis would merge those registers, so the y controls are held
  // inverted.
  logic entry_rotate;
  logic x_x_subtract;
  logic x_y_add;
  logic x_y_subtract;
  logic y_x_add_n;
  logic y_x_subtract_n;
  logic y_y_subtract_n;

  always_ff @(posedge load_clk[0]) begin
    entry_rotate <= entry_rotate_next;
    x_x_subtract <= x_x_negate;
    x_y_add <= x_y_used && !x_y_negate;
    x_y_subtract <= x_y_negate;
    y_x_add_n <= !(y_x_used && !y_x_negate);
    y_x_subtract_n <= !y_x_negate;
    y_y_subtract_n <= !y_y_negate;
  end

  // Stage registers after each group of micro-rotations
  logic signed [WIDTH-1:0]  x_entry;
  logic signed [WIDTH-1:0]  y_entry;
  logic signed [WIDTH-1:0]  x_stage [MICRO_STAGES];
  logic signed [WIDTH-1:0]  y_stage [MICRO_STAGES];
  logic                     rotate_stage [MICRO_STAGES];

  assign x_entry = WIDTH'(x_in) <<< GUARD;
  assign y_entry = WIDTH'(y_in) <<< GUARD;

  for (genvar s = 0; s < MICRO_STAGES; s++) begin : g_stage
    logic signed [WIDTH-1:0] x_start;
    logic signed [WIDTH-1:0] y_start;
    logic                    stage_rotate;
    logic                    arriving_rotate;

    if (s == 0) begin : g_entry
      assign x_start = x_entry;
      assign y_start = y_entry;
      assign stage_rotate = entry_rotate;
      assign arriving_rotate = entry_rotate_next;
    end else begin : g_link
      assign x_start = x_stage[s-1];
      assign y_start = y_stage[s-1];
      assign stage_rotate = rotate_stage[s-1];
      assign arriving_rotate = g_stage[s-1].stage_rotate;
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
        assign x_after = add_terms(x_before, !x_x_subtract, x_x_subtract, y_before, x_y_add, x_y_subtract);
        assign y_after = add_terms(x_before, !y_x_add_n, !y_x_subtract_n, y_before, y_y_subtract_n, !y_y_subtract_n);
      end else if (P < POSITIONS) begin : g_micro
        // x + d*(y >>> P), y - d*(x >>> P)
        logic next_plus;
        logic next_minus;

        assign next_plus = arriving_rotate && dirs_next[P];
        assign next_minus = arriving_rotate && !dirs_next[P];

        logic x_add;
        logic x_subtract;
        logic y_add_n;
        logic y_subtract_n;

        always_ff @(posedge load_clk[s]) begin
          x_add <= next_plus;
          x_subtract <= next_minus;
          y_add_n <= !next_minus;
          y_subtract_n <= !next_plus;
        end

        assign x_after = add_term(x_before, y_before >>> P, x_add, x_subtract);
        assign y_after = add_term(y_before, x_before >>> P, !y_add_n, !y_subtract_n);
      end else begin : g_idle
        assign x_after = x_before;
        assign y_after = y_before;
      end
    end

    // Each stage is clocked on its own, so its registers are kept apart from
    // the arrays, which synthesis would otherwise collect into one memory
    logic signed [WIDTH-1:0] x_value;
    logic signed [WIDTH-1:0] y_value;
    logic                    rotate_value;

    always_ff @(posedge load_clk[s+1]) begin
      x_value <= g_step[STEPS_PER_STAGE-1].x_after;
      y_value <= g_step[STEPS_PER_STAGE-1].y_after;
      rotate_value <= stage_rotate;
    end

    assign x_stage[s] = x_value;
    assign y_stage[s] = y_value;
    assign rotate_stage[s] = rotate_value;
  end

  // Operand v, ~v or zero. A subtraction takes its carry in at the adder.
  function automatic logic [WIDTH-1:0] operand(
    input logic [WIDTH-1:0] v,
    input logic             add,
    input logic             subtract
  );
    return (v & {WIDTH{add}}) | (~v & {WIDTH{subtract}});
  endfunction

  // a + b, a - b or a with a single adder
  function automatic logic signed [WIDTH-1:0] add_term(
    input logic signed [WIDTH-1:0] a,
    input logic signed [WIDTH-1:0] b,
    input logic                    add,
    input logic                    subtract
  );
    return WIDTH'(({a, 1'b1} + {operand(b, add, subtract), subtract}) >> 1);
  endfunction

  // +/-a +/-b, either term optional, through a half-adder row
  function automatic logic signed [WIDTH-1:0] add_terms(
    input logic signed [WIDTH-1:0] a,
    input logic                    a_add,
    input logic                    a_subtract,
    input logic signed [WIDTH-1:0] b,
    input logic                    b_add,
    input logic                    b_subtract
  );
    logic [WIDTH-1:0] a_term;
    logic [WIDTH-1:0] b_term;
    logic [WIDTH-1:0] partial_carry;
    a_term = operand(a, a_add, a_subtract);
    b_term = operand(b, b_add, b_subtract);
    partial_carry = {a_term[WIDTH-2:0] & b_term[WIDTH-2:0], a_subtract};
    return WIDTH'(({a_term ^ b_term, 1'b1} + {partial_carry, b_subtract}) >> 1);
  endfunction

  // Gain compensation; the scaled entry always fits WIDTH bits, so the sum
  // is formed at that width. Each tree gets its own copy of the mode
  // register, the y copy held inverted because synthesis merges registers
  // of equal input.
  logic                    x_comp_rotate;
  logic                    y_comp_hold;
  logic signed [WIDTH-1:0] x_comp;
  logic signed [WIDTH-1:0] y_comp;

  always_ff @(posedge load_clk[MICRO_STAGES]) begin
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

  always_ff @(posedge load_clk[LATENCY]) begin
    x_out <= x_comp;
    y_out <= y_comp;
  end

endmodule
