// Plays one operation a cycle from a file into the vectoring cell and logs
// every direction pair and result with its cycle.
module tb_vectoring_cell;
  import qrd_pkg::*;
  import qrd_arith_pkg::*;

  localparam int DEPTH = 16384;
  localparam int PHASE_PAIRS = CIRCULAR_STEPS / 2;
  localparam int ANGLE_PAIRS = HYPERBOLIC_STEPS / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Stimulus word: valid, angle, hyperbolic, tag, x, y
  logic [69:0] stimulus [DEPTH];
  int          cycles;
  int          log_file;

  logic                                in_valid_next;
  logic                                in_angle_next;
  logic                                in_hyperbolic_next;
  logic [2:0]                          in_tag_next;
  logic [A_WIDTH-1:0]                  in_x_next;
  logic [A_WIDTH-1:0]                  in_y_next;
  logic [PHASE_PAIRS-1:0]              phase_pair_valid;
  logic [PHASE_PAIRS-1:0][2:0]         phase_pair_tag;
  logic [1:0]                          phase_quadrant;
  logic [CIRCULAR_STEPS-1:0]           phase_dirs;
  logic [ANGLE_PAIRS-1:0]              angle_pair_valid;
  logic [ANGLE_PAIRS-1:0][2:0]         angle_pair_tag;
  logic [HYPERBOLIC_STEPS-1:0]         angle_dirs;
  logic                                out_phase_valid;
  logic                                out_angle_valid;
  logic [A_WIDTH-1:0]                  out_value;

  qrd_vectoring_cell dut (.*);

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    $readmemh("stimulus.hex", stimulus);
    log_file = $fopen("results.txt", "w");
    {in_valid_next, in_angle_next, in_hyperbolic_next, in_tag_next, in_x_next, in_y_next} = '0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // The cell takes each operation a cycle ahead of its input cycle t
    @(negedge clk);
    {in_valid_next, in_angle_next, in_hyperbolic_next, in_tag_next, in_x_next, in_y_next} = stimulus[0];
    for (int t = 0; t < cycles + 40; t++) begin
      @(negedge clk);
      if (t + 1 < cycles) begin
        {in_valid_next, in_angle_next, in_hyperbolic_next, in_tag_next, in_x_next, in_y_next} = stimulus[t+1];
      end else begin
        in_valid_next = 1'b0;
      end
      for (int j = 0; j < PHASE_PAIRS; j++) begin
        if (phase_pair_valid[j]) begin
          $fwrite(log_file, "p %0d %0d %0d %0d %0d\n", t, j, phase_pair_tag[j], phase_dirs[2*j +: 2],
                  (j == 0) ? phase_quadrant : 2'd0);
        end
      end
      for (int j = 0; j < ANGLE_PAIRS; j++) begin
        if (angle_pair_valid[j]) begin
          $fwrite(log_file, "a %0d %0d %0d %0d 0\n", t, j, angle_pair_tag[j], angle_dirs[2*j +: 2]);
        end
      end
      if (out_phase_valid || out_angle_valid) begin
        $fwrite(log_file, "v %0d %0d %08x\n", t, out_angle_valid, out_value);
      end
    end
    $fclose(log_file);
    $finish;
  end

endmodule
