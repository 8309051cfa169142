// CORDIC gain compensation as a fixed sum of shifted terms
//
// The sum is exact at SUM_WIDTH bits, by default COMP_EXTRA bits more than
// the input; a narrower SUM_WIDTH gives the sum modulo 2^SUM_WIDTH. Circular
// and hyperbolic terms share one adder tree, each term being a mux of the two
// shifted copies. In bypass the input passes through unscaled. BIAS is added
// in every mode, so a rounding offset costs no adder of its own. With
// CARRY_SAVE set the output is the pair of rows ahead of the final adder
// (carry row in the upper half), for a caller that finishes the addition in
// a later cycle.
module qrd_gain_comp
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  parameter int WIDTH = ANGLE_ROTATOR_WIDTH,
  parameter int SUM_WIDTH = WIDTH + COMP_EXTRA,
  parameter bit HYPERBOLIC = 1'b1,
  parameter int BIAS = 0,
  parameter bit CARRY_SAVE = 1'b0
) (
  input  logic [1:0]                                      mode,
  input  logic signed [WIDTH-1:0]                         value,
  output logic signed [(CARRY_SAVE ? 2 : 1)*SUM_WIDTH-1:0] sum
);

  logic circular;
  logic hyperbolic;

  assign circular = (mode == MODE_CIRCULAR);
  assign hyperbolic = HYPERBOLIC && (mode == MODE_HYPERBOLIC);

  // Shifted terms
  logic signed [SUM_WIDTH-1:0] extended;
  logic signed [SUM_WIDTH-1:0] term [COMP_TERMS];

  assign extended = SUM_WIDTH'(value);

  for (genvar t = 0; t < COMP_TERMS; t++) begin : g_term
    localparam int CIRCULAR_TERM_SHIFT = CIRCULAR_COMP_SHIFT[t];
    localparam int HYPERBOLIC_TERM_SHIFT = HYPERBOLIC_COMP_SHIFT[t];

    logic signed [SUM_WIDTH-1:0] circular_term;
    logic signed [SUM_WIDTH-1:0] hyperbolic_term;

    if (CIRCULAR_TERM_SHIFT >= 0) begin : g_circular_right
      assign circular_term = extended >>> CIRCULAR_TERM_SHIFT;
    end else begin : g_circular_left
      assign circular_term = extended <<< (-CIRCULAR_TERM_SHIFT);
    end

    if (HYPERBOLIC_TERM_SHIFT >= 0) begin : g_hyperbolic_right
      assign hyperbolic_term = extended >>> HYPERBOLIC_TERM_SHIFT;
    end else begin : g_hyperbolic_left
      assign hyperbolic_term = extended <<< (-HYPERBOLIC_TERM_SHIFT);
    end

    // Negative terms are inverted here and get their +1 from the constant row
    always_comb begin
      if (hyperbolic) begin
        term[t] = (HYPERBOLIC_COMP_SIGN[t] < 0) ? ~hyperbolic_term : hyperbolic_term;
      end else if (circular) begin
        term[t] = (CIRCULAR_COMP_SIGN[t] < 0) ? ~circular_term : circular_term;
      end else if (t == 0) begin
        term[t] = extended;
      end else begin
        term[t] = '0;
      end
    end
  end

  // Constant row: the +1 of every inverted term, and the bias
  function automatic int negative_count(input int signs [COMP_TERMS]);
    int count;
    count = 0;
    for (int t = 0; t < COMP_TERMS; t++) begin
      if (signs[t] < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  if (COMP_TERMS != 8) begin : g_tree_check
    $error("the compensation tree takes eight terms");
  end

  localparam logic [SUM_WIDTH-1:0] CIRCULAR_OFFSET = SUM_WIDTH'(negative_count(CIRCULAR_COMP_SIGN) + BIAS);
  localparam logic [SUM_WIDTH-1:0] HYPERBOLIC_OFFSET = SUM_WIDTH'(negative_count(HYPERBOLIC_COMP_SIGN) + BIAS);
  localparam logic [SUM_WIDTH-1:0] BYPASS_OFFSET = SUM_WIDTH'(BIAS);

  logic [SUM_WIDTH-1:0] offset;

  always_comb begin
    if (hyperbolic) begin
      offset = HYPERBOLIC_OFFSET;
    end else if (circular) begin
      offset = CIRCULAR_OFFSET;
    end else begin
      offset = BYPASS_OFFSET;
    end
  end

  // Wallace tree, nine rows to two in four levels
  logic [SUM_WIDTH-1:0] sum_1a;
  logic [SUM_WIDTH-1:0] carry_1a;
  logic [SUM_WIDTH-1:0] sum_1b;
  logic [SUM_WIDTH-1:0] carry_1b;
  logic [SUM_WIDTH-1:0] sum_1c;
  logic [SUM_WIDTH-1:0] carry_1c;
  logic [SUM_WIDTH-1:0] sum_2a;
  logic [SUM_WIDTH-1:0] carry_2a;
  logic [SUM_WIDTH-1:0] sum_2b;
  logic [SUM_WIDTH-1:0] carry_2b;
  logic [SUM_WIDTH-1:0] sum_3;
  logic [SUM_WIDTH-1:0] carry_3;
  logic [SUM_WIDTH-1:0] sum_4;
  logic [SUM_WIDTH-1:0] carry_4;

  always_comb begin
    {sum_1a, carry_1a} = compress(term[0], term[1], term[2]);
    {sum_1b, carry_1b} = compress(term[3], term[4], term[5]);
    {sum_1c, carry_1c} = compress(term[6], term[7], offset);
    {sum_2a, carry_2a} = compress(sum_1a, carry_1a, sum_1b);
    {sum_2b, carry_2b} = compress(carry_1b, sum_1c, carry_1c);
    {sum_3, carry_3} = compress(sum_2a, carry_2a, sum_2b);
    {sum_4, carry_4} = compress(sum_3, carry_3, carry_2b);
  end

  if (CARRY_SAVE) begin : g_rows
    assign sum = {carry_4, sum_4};
  end else begin : g_sum
    assign sum = sum_4 + carry_4;
  end

  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    logic [SUM_WIDTH-1:0] partial_sum;
    logic [SUM_WIDTH-2:0] majority;
    partial_sum = a ^ b ^ c;
    majority = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) |
               (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);
    return {partial_sum, majority, 1'b0};
  endfunction

endmodule
