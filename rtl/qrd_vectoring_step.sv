// One micro-rotation slot of the vectoring cell
//
// A slot serves up to eight configurations, chosen per operation by the pass
// number and the hyperbolic flag: a circular or hyperbolic micro-rotation, or
// one half of a negative-index step. The first half rotates by shift 0 and
// keeps its input; the second half adds the kept input shifted by j+2, which
// gives x - g*(y - (y >>> (j+2))) without a three-input adder.
module qrd_vectoring_step
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = VECTORING_WIDTH,
  parameter int KIND [8] = '{0, 0, 0, 0, 0, 0, 0, 0},
  parameter int SHIFT [8] = '{0, 0, 0, 0, 0, 0, 0, 0},
  parameter int POSITION [8] = '{0, 0, 0, 0, 0, 0, 0, 0}
) (
  input  logic [2:0]                  select,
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

  // Configuration in use
  int         kind;
  logic [4:0] position;

  always_comb begin
    kind = KIND[select];
    position = 5'(POSITION[select]);
  end

  // Shifted operands, one fixed shift a configuration
  logic signed [WIDTH-1:0] x_source;
  logic signed [WIDTH-1:0] y_source;
  logic signed [WIDTH-1:0] x_shifted [8];
  logic signed [WIDTH-1:0] y_shifted [8];

  assign x_source = (kind == PAIR_SECOND) ? kept_x_in : x_in;
  assign y_source = (kind == PAIR_SECOND) ? kept_y_in : y_in;

  for (genvar c = 0; c < 8; c++) begin : g_shift
    assign x_shifted[c] = x_source >>> SHIFT[c];
    assign y_shifted[c] = y_source >>> SHIFT[c];
  end

  // Direction from the sign of y, and the sense of each update
  logic y_positive;
  logic subtract_x;
  logic subtract_y;

  assign y_positive = !y_in[WIDTH-1];

  always_comb begin
    case (kind)
      CIRCULAR: begin
        subtract_x = !y_positive;
        subtract_y = y_positive;
      end
      HYPERBOLIC, PAIR_FIRST: begin
        subtract_x = y_positive;
        subtract_y = y_positive;
      end
      PAIR_SECOND: begin
        subtract_x = !kept_g_in;
        subtract_y = !kept_g_in;
      end
      default: begin
        subtract_x = 1'b0;
        subtract_y = 1'b0;
      end
    endcase
  end

  // Both updates use the old x and y; a subtraction adds the inverted
  // operand with a carry in
  logic signed [WIDTH-1:0] x_operand;
  logic signed [WIDTH-1:0] y_operand;

  always_comb begin
    if (kind == IDLE) begin
      x_operand = '0;
      y_operand = '0;
    end else begin
      x_operand = y_shifted[select];
      y_operand = x_shifted[select];
    end
  end

  assign x_out = x_in + (x_operand ^ {WIDTH{subtract_x}}) + WIDTH'(subtract_x);
  assign y_out = y_in + (y_operand ^ {WIDTH{subtract_y}}) + WIDTH'(subtract_y);

  // Kept input of a negative-index step
  always_comb begin
    if (kind == PAIR_FIRST) begin
      kept_x_out = x_in;
      kept_y_out = y_in;
      kept_g_out = y_positive;
    end else begin
      kept_x_out = kept_x_in;
      kept_y_out = kept_y_in;
      kept_g_out = kept_g_in;
    end
  end

  // Direction bit
  always_comb begin
    dirs_out = dirs_in;
    if (kind == CIRCULAR || kind == HYPERBOLIC || kind == PAIR_FIRST) begin
      dirs_out[position] = y_positive;
    end
  end

endmodule
