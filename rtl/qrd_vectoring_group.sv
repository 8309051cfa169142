// Chained micro-rotation slots of the vectoring cell, one pipeline stage of
// logic. Configuration c = {pass, hyperbolic}, given one-hot, of slot u is
// slot FIRST_SLOT + u + pass * PASS_SPAN of its sequence. The first slot
// takes its operand selects on ports of their own, the other slots take
// them from the configuration. A group that starts with the second half of
// a negative-index step takes the kept pair from its ports.
module qrd_vectoring_group
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = VECTORING_WIDTH,
  parameter int FIRST_SLOT = 0,
  parameter int PASS_SPAN = 0,
  parameter int SLOT_COUNT = 4
) (
  input  logic [7:0]                  configuration,
  input  logic [7:0]                  first_x_select,
  input  logic [7:0]                  first_y_select,
  input  logic signed [WIDTH-1:0]     x_in,
  input  logic signed [WIDTH-1:0]     y_in,
  input  logic signed [WIDTH-1:0]     kept_x_in,
  input  logic signed [WIDTH-1:0]     kept_y_in,
  input  logic                        kept_g_in,
  input  logic [HYPERBOLIC_STEPS-1:0] dirs_in,
  output logic signed [WIDTH-1:0]     x_out,
  output logic signed [WIDTH-1:0]     y_out,
  output logic [HYPERBOLIC_STEPS-1:0] dirs_out
);

  localparam int IDLE = 0;
  localparam int CIRCULAR = 1;
  localparam int HYPERBOLIC = 2;
  localparam int PAIR_FIRST = 3;
  localparam int PAIR_SECOND = 4;

  // Hyperbolic slots 0 to 7 are the halves of the negative-index steps
  function automatic int slot_kind(input int p, input bit hyperbolic);
    if (!hyperbolic) begin
      return (p < CIRCULAR_STEPS) ? CIRCULAR : IDLE;
    end
    if (p < 2 * NEGATIVE_STEPS) begin
      return (p % 2 == 0) ? PAIR_FIRST : PAIR_SECOND;
    end
    return (p < HYPERBOLIC_STEPS + NEGATIVE_STEPS) ? HYPERBOLIC : IDLE;
  endfunction

  function automatic int slot_shift(input int p, input bit hyperbolic);
    if (!hyperbolic) begin
      return (p < CIRCULAR_STEPS) ? p : 0;
    end
    if (p < 2 * NEGATIVE_STEPS) begin
      return (p % 2 == 0) ? 0 : HYPERBOLIC_SHIFT[p / 2];
    end
    return (p < HYPERBOLIC_STEPS + NEGATIVE_STEPS) ? HYPERBOLIC_SHIFT[p - NEGATIVE_STEPS] : 0;
  endfunction

  function automatic int slot_position(input int p, input bit hyperbolic);
    if (!hyperbolic) begin
      return (p < CIRCULAR_STEPS) ? p : 0;
    end
    if (p < 2 * NEGATIVE_STEPS) begin
      return p / 2;
    end
    return (p < HYPERBOLIC_STEPS + NEGATIVE_STEPS) ? p - NEGATIVE_STEPS : 0;
  endfunction

  logic signed [WIDTH-1:0]     x [SLOT_COUNT + 1];
  logic signed [WIDTH-1:0]     y [SLOT_COUNT + 1];
  logic signed [WIDTH-1:0]     kept_x [SLOT_COUNT + 1];
  logic signed [WIDTH-1:0]     kept_y [SLOT_COUNT + 1];
  logic                        kept_g [SLOT_COUNT + 1];
  logic [HYPERBOLIC_STEPS-1:0] dirs [SLOT_COUNT + 1];

  assign x[0] = x_in;
  assign y[0] = y_in;
  assign kept_x[0] = kept_x_in;
  assign kept_y[0] = kept_y_in;
  assign kept_g[0] = kept_g_in;
  assign dirs[0] = dirs_in;

  for (genvar u = 0; u < SLOT_COUNT; u++) begin : g_slot
    localparam int P0 = FIRST_SLOT + u;
    localparam int P1 = FIRST_SLOT + u + PASS_SPAN;
    localparam int P2 = FIRST_SLOT + u + 2 * PASS_SPAN;

    logic [7:0] x_select;
    logic [7:0] y_select;

    assign x_select = (u == 0) ? first_x_select : configuration;
    assign y_select = (u == 0) ? first_y_select : configuration;

    qrd_vectoring_step #(
      .WIDTH(WIDTH),
      .KIND('{slot_kind(P0, 1'b0), slot_kind(P0, 1'b1), slot_kind(P1, 1'b0), slot_kind(P1, 1'b1),
              slot_kind(P2, 1'b0), slot_kind(P2, 1'b1), IDLE, IDLE}),
      .SHIFT('{slot_shift(P0, 1'b0), slot_shift(P0, 1'b1), slot_shift(P1, 1'b0), slot_shift(P1, 1'b1),
               slot_shift(P2, 1'b0), slot_shift(P2, 1'b1), 0, 0}),
      .POSITION('{slot_position(P0, 1'b0), slot_position(P0, 1'b1), slot_position(P1, 1'b0),
                  slot_position(P1, 1'b1), slot_position(P2, 1'b0), slot_position(P2, 1'b1), 0, 0})
    ) u_step (
      .configuration(configuration),
      .x_select(x_select),
      .y_select(y_select),
      .x_in(x[u]),
      .y_in(y[u]),
      .kept_x_in(kept_x[u]),
      .kept_y_in(kept_y[u]),
      .kept_g_in(kept_g[u]),
      .dirs_in(dirs[u]),
      .x_out(x[u+1]),
      .y_out(y[u+1]),
      .kept_x_out(kept_x[u+1]),
      .kept_y_out(kept_y[u+1]),
      .kept_g_out(kept_g[u+1]),
      .dirs_out(dirs[u+1])
    );
  end

  assign x_out = x[SLOT_COUNT];
  assign y_out = y[SLOT_COUNT];
  assign dirs_out = dirs[SLOT_COUNT];

endmodule
