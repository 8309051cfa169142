// One micro-rotation slot of the vectoring cell
//
// A slot serves up to eight configurations, chosen per operation by the pass
// number and the hyperbolic flag: a circular or hyperbolic micro-rotation, or
// one half of a negative-index step. The first half rotates by shift 0 and
// keeps its input; the second half adds the kept input shifted by j+2, which
// gives x - g*(y - (y >>> (j+2))) without a three-input adder. The operand
// muxes take their one-hot selects on ports of their own, so that the cell
// can feed the first slot of a stage from registers, and each operand bit is
// a single AND-OR of its shifted sources.
module qrd_vectoring_step
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = VECTORING_WIDTH,
  parameter int KIND [8] = '{0, 0, 0, 0, 0, 0, 0, 0},
  parameter int SHIFT [8] = '{0, 0, 0, 0, 0, 0, 0, 0},
  parameter int POSITION [8] = '{0, 0, 0, 0, 0, 0, 0, 0}
) (
  input  logic [7:0]                  configuration,
  input  logic [7:0]                  x_select,
  input  logic [7:0]                  y_select,
  input  logic signed [WIDTH-1:0]     x_in,
  input  logic signed [WIDTH-1:0]     y_in,
  input  logic signed [WIDTH-1:0]     kept_x_in,
  input  logic signed [WIDTH-1:0]     kept_y_in,
  input  logic                        kept_g_in,
  input  logic [HYPERBOLIC_STEPS-1:0] dirs_in,
  output logic signed [WIDTH-1:0]     x_out,
  output logic signed [WIDTH-1:0]     y_out,
  output logic signed [WIDTH-1:0]     kept_x_out,
  output logic signed [WIDTH-1:0]     kept_y_out,
  output logic                        kept_g_out,
  output logic [HYPERBOLIC_STEPS-1:0] dirs_out
);

  localparam int IDLE = 0;
  localparam int CIRCULAR = 1;
  localparam int HYPERBOLIC = 2;
  localparam int PAIR_FIRST = 3;
  localparam int PAIR_SECOND = 4;

  function automatic logic [7:0] kind_mask(input int kind);
    logic [7:0] mask;
    for (int c = 0; c < 8; c++) begin
      mask[c] = (KIND[c] == kind);
    end
    return mask;
  endfunction

  // Configuration in use
  logic pair_second;
  logic circular;

  assign pair_second = |(configuration & kind_mask(PAIR_SECOND));
  assign circular = |(x_select & kind_mask(CIRCULAR));

  // Direction from the sign of y, and the sense of both updates. A
  // circular x update takes the other sense, which is folded into its
  // operand sources, so that the late sign meets the operand in one gate.
  // An idle configuration adds a zero operand, which leaves x and y
  // unchanged in either sense.
  logic y_positive;
  logic subtract;

  assign y_positive = !y_in[WIDTH-1];
  assign subtract = pair_second ? !kept_g_in : y_positive;

  // Both updates use the old x and y; a subtraction adds the inverted
  // operand with a carry in
  logic signed [WIDTH-1:0] x_shifted [8];
  logic signed [WIDTH-1:0] y_shifted [8];
  logic signed [WIDTH-1:0] x_operand;
  logic signed [WIDTH-1:0] y_operand;

  for (genvar c = 0; c < 8; c++) begin : g_shift
    localparam bit KEPT = (KIND[c] == PAIR_SECOND);
    localparam bit FLIP = (KIND[c] == CIRCULAR);

    logic signed [WIDTH-1:0] x_source;

    assign x_source = (KEPT ? kept_y_in : y_in) >>> SHIFT[c];
    assign x_shifted[c] = FLIP ? ~x_source : x_source;
    assign y_shifted[c] = (KEPT ? kept_x_in : x_in) >>> SHIFT[c];
  end

  always_comb begin
    x_operand = '0;
    y_operand = '0;
    for (int c = 0; c < 8; c++) begin
      if (KIND[c] != IDLE) begin
        x_operand |= x_shifted[c] & {WIDTH{x_select[c]}};
        y_operand |= y_shifted[c] & {WIDTH{y_select[c]}};
      end
    end
  end

  assign x_out = x_in + (x_operand ^ {WIDTH{subtract}}) + WIDTH'(subtract ^ circular);
  assign y_out = y_in + (y_operand ^ {WIDTH{subtract}}) + WIDTH'(subtract);

  // Kept input of a negative-index step. A second half always follows its
  // first half in the next slot, so a slot that can be a first half keeps
  // its input in every configuration.
  localparam bit KEEPS = (kind_mask(PAIR_FIRST) != '0);

  if (KEEPS) begin : g_keep
    assign kept_x_out = x_in;
    assign kept_y_out = y_in;
    assign kept_g_out = y_positive;
  end else begin : g_pass
    assign kept_x_out = kept_x_in;
    assign kept_y_out = kept_y_in;
    assign kept_g_out = kept_g_in;
  end

  // Direction bit
  always_comb begin
    dirs_out = dirs_in;
    for (int c = 0; c < 8; c++) begin
      if (configuration[c] && (KIND[c] == CIRCULAR || KIND[c] == HYPERBOLIC || KIND[c] == PAIR_FIRST)) begin
        dirs_out[POSITION[c]] = y_positive;
      end
    end
  end

endmodule
