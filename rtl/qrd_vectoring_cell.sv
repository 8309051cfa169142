// Vectoring cell of the tile
//
// The phase step finds the direction bits that make a_r real and its
// magnitude; the angle step finds the direction bits of the real rotation by
// atan(|a_r| / gamma) and the next conversion factor. Instead of an unrolled
// pipeline we use an entry stage and a loop of LOOP_STAGES stages, each with
// SLOTS micro-rotation slots. A phase step passes the loop twice and an angle
// step three times, then both leave for the compensation stage. The schedule
// keeps two operations from meeting at loop stage 0 or at the compensation
// stage.
module qrd_vectoring_cell
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic                        in_angle,
  input  logic                        in_hyperbolic,
  input  logic [A_WIDTH-1:0]          in_x,
  input  logic [A_WIDTH-1:0]          in_y,

  output logic                        out_phase_valid,
  output logic                        out_angle_valid,
  output logic [1:0]                  out_quadrant,
  output logic [HYPERBOLIC_STEPS-1:0] out_dirs,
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

  typedef struct packed {
    logic                        valid;
    logic                        angle;
    logic                        hyperbolic;
    logic [1:0]                  pass;
    logic [1:0]                  quadrant;
    logic [HYPERBOLIC_STEPS-1:0] dirs;
    logic signed [WIDTH-1:0]     x;
    logic signed [WIDTH-1:0]     y;
  } state_t;

  // Entry: guard bits and the quadrant of the phase step
  logic signed [WIDTH-1:0] x_guarded;
  logic signed [WIDTH-1:0] y_guarded;
  state_t                  entry;

  assign x_guarded = WIDTH'(signed'(in_x)) <<< GUARD;
  assign y_guarded = WIDTH'(signed'(in_y)) <<< GUARD;

  always_comb begin
    entry = '0;
    entry.valid = in_valid;
    entry.angle = in_angle;
    entry.hyperbolic = in_angle && in_hyperbolic;
    entry.x = x_guarded;
    entry.y = y_guarded;
    if (!in_angle && x_guarded[WIDTH-1]) begin
      if (!y_guarded[WIDTH-1]) begin
        // Rotate by -90 degrees
        entry.quadrant = 2'd1;
        entry.x = y_guarded;
        entry.y = -x_guarded;
      end else begin
        // Rotate by +90 degrees
        entry.quadrant = 2'd2;
        entry.x = -y_guarded;
        entry.y = x_guarded;
      end
    end
  end

  // Entry stage, slots 0 to 3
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
    .FIRST_SLOT(0),
    .PASS_SPAN(0),
    .SLOT_COUNT(SLOTS)
  ) u_entry (
    .select({2'b00, entry.hyperbolic}),
    .x_in(entry.x),
    .y_in(entry.y),
    .dirs_in(entry.dirs),
    .x_out(after_entry_x),
    .y_out(after_entry_y),
    .dirs_out(after_entry_dirs)
  );

  // Loop stages
  state_t stage [LOOP_STAGES];
  state_t after_stage [LOOP_STAGES];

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
      .select({stage[s].pass, stage[s].hyperbolic}),
      .x_in(stage[s].x),
      .y_in(stage[s].y),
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

  always_ff @(posedge clk) begin
    if (recirculate) begin
      stage_q[0] <= last;
      stage_q[0].pass <= last.pass + 2'd1;
    end else begin
      stage_q[0] <= after_entry;
    end
    for (int s = 1; s < LOOP_STAGES; s++) begin
      stage_q[s] <= after_stage[s-1];
    end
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

  always_ff @(posedge clk) begin
    done <= last;
  end

  logic [1:0]                    comp_mode;
  logic signed [SUM_WIDTH-1:0]   comp_sum;
  logic signed [SUM_WIDTH:0]     biased;
  logic signed [ROUNDED_WIDTH:0] rounded;
  logic [A_WIDTH-1:0]            value;

  assign comp_mode = done.hyperbolic ? MODE_HYPERBOLIC : MODE_CIRCULAR;

  qrd_gain_comp #(
    .WIDTH(WIDTH),
    .HYPERBOLIC(1'b1)
  ) u_comp (
    .mode(comp_mode),
    .value(done.x),
    .sum(comp_sum)
  );

  // rne(sum, GUARD): add half less one, plus the bit that becomes the LSB
  assign biased = (SUM_WIDTH + 1)'(comp_sum) + (SUM_WIDTH + 1)'((1 << (GUARD - 1)) - 1) +
                  (SUM_WIDTH + 1)'(comp_sum[GUARD]);
  assign rounded = (ROUNDED_WIDTH + 1)'(biased >>> GUARD);

  always_comb begin
    if (rounded > (ROUNDED_WIDTH + 1)'((64'sd1 <<< (A_WIDTH - 1)) - 64'sd1)) begin
      value = {1'b0, {(A_WIDTH - 1){1'b1}}};
    end else if (rounded < -((ROUNDED_WIDTH + 1)'(64'sd1 <<< (A_WIDTH - 1)))) begin
      value = {1'b1, {(A_WIDTH - 1){1'b0}}};
    end else begin
      value = A_WIDTH'(rounded);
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

  always_ff @(posedge clk) begin
    out_quadrant <= done.quadrant;
    out_dirs <= done.dirs;
    out_value <= value;
  end

endmodule
