// Plays one operation a cycle from a file into the vectoring cell and logs
// every result with its cycle.
module tb_vectoring_cell;
  import qrd_pkg::*;
  import qrd_arith_pkg::*;

  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Stimulus word: valid, angle, hyperbolic, x, y
  logic [66:0] stimulus [DEPTH];
  int          cycles;
  int          log_file;

  logic                        in_valid;
  logic                        in_angle;
  logic                        in_hyperbolic;
  logic [A_WIDTH-1:0]          in_x;
  logic [A_WIDTH-1:0]          in_y;
  logic                        out_phase_valid;
  logic                        out_angle_valid;
  logic [1:0]                  out_quadrant;
  logic [HYPERBOLIC_STEPS-1:0] out_dirs;
  logic [A_WIDTH-1:0]          out_value;

  qrd_vectoring_cell dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_angle(in_angle),
    .in_hyperbolic(in_hyperbolic),
    .in_x(in_x),
    .in_y(in_y),
    .out_phase_valid(out_phase_valid),
    .out_angle_valid(out_angle_valid),
    .out_quadrant(out_quadrant),
    .out_dirs(out_dirs),
    .out_value(out_value)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    $readmemh("stimulus.hex", stimulus);
    log_file = $fopen("results.txt", "w");
    {in_valid, in_angle, in_hyperbolic, in_x, in_y} = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < cycles + 40; t++) begin
      @(negedge clk);
      if (t < cycles) begin
        {in_valid, in_angle, in_hyperbolic, in_x, in_y} = stimulus[t];
      end else begin
        in_valid = 1'b0;
      end
      if (out_phase_valid || out_angle_valid) begin
        $fwrite(log_file, "%0d %0d %0d %07x %08x\n", t, out_angle_valid, out_quadrant, out_dirs, out_value);
      end
    end
    $fclose(log_file);
    $finish;
  end

endmodule
