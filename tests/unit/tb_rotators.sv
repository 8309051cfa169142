// Unit testbench: the phase and angle rotators alone, at any micro-rotations a stage
module tb_rotators #(
  parameter int PHASE_STEPS = 4,
  parameter int ANGLE_STEPS = 4
);
  import qrd_pkg::*;
  import qrd_arith_pkg::*;

  localparam int PHASE_LATENCY = (CIRCULAR_STEPS + PHASE_STEPS - 1) / PHASE_STEPS + 1;
  localparam int ANGLE_LATENCY = (HYPERBOLIC_STEPS + ANGLE_STEPS - 1) / ANGLE_STEPS + 2;
  localparam int LATENCY = (PHASE_LATENCY > ANGLE_LATENCY) ? PHASE_LATENCY : ANGLE_LATENCY;
  localparam int PHASE_STAGES = PHASE_LATENCY - 1;
  localparam int ANGLE_STAGES = ANGLE_LATENCY - 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        feeding = 1'b0;
  logic [1:0]  phase_mode;
  logic [1:0]  quadrant;
  logic [21:0] phase_dirs;
  logic [23:0] l_re;
  logic [23:0] l_im;
  logic [21:0] phase_dirs_now;
  logic [23:0] l_re_now;
  logic [23:0] l_im_now;
  logic [30:0] rotated_re;
  logic [30:0] rotated_im;
  logic [1:0]  angle_mode;
  logic [27:0] angle_dirs;
  logic [27:0] z;
  logic [30:0] lp;
  logic [27:0] angle_dirs_now;
  logic [27:0] z_now;
  logic [30:0] lp_now;
  logic [27:0] z_new;
  logic [23:0] l_new;

  // Each stage reads its own direction bits in its own cycle: stage s sees
  // the bits of the vector that entered s cycles earlier. Both rotators take
  // their bits and mode a cycle ahead, so their data enter a cycle after the
  // vector is read, and the *_stage_dirs_next words hold what stage s reads
  // in the next cycle.
  logic [21:0] phase_history [PHASE_STAGES];
  logic [27:0] angle_history [ANGLE_STAGES];
  logic [21:0] phase_stage_dirs_next;
  logic [27:0] angle_stage_dirs_next;

  always_comb begin
    for (int p = 0; p < 22; p++) begin
      if (p < PHASE_STEPS) begin
        phase_stage_dirs_next[p] = phase_dirs[p];
      end else if (p < 2 * PHASE_STEPS) begin
        phase_stage_dirs_next[p] = phase_dirs_now[p];
      end else begin
        phase_stage_dirs_next[p] = phase_history[(p < 2 * PHASE_STEPS) ? 0 : p / PHASE_STEPS - 2][p];
      end
    end
    for (int p = 0; p < 28; p++) begin
      if (p < ANGLE_STEPS) begin
        angle_stage_dirs_next[p] = angle_dirs[p];
      end else if (p < 2 * ANGLE_STEPS) begin
        angle_stage_dirs_next[p] = angle_dirs_now[p];
      end else begin
        angle_stage_dirs_next[p] = angle_history[(p < 2 * ANGLE_STEPS) ? 0 : p / ANGLE_STEPS - 2][p];
      end
    end
  end

  always @(posedge clk) begin
    phase_dirs_now <= phase_dirs;
    l_re_now <= l_re;
    l_im_now <= l_im;
    phase_history[0] <= phase_dirs_now;
    for (int s = 1; s < PHASE_STAGES; s++) begin
      phase_history[s] <= phase_history[s-1];
    end
    angle_dirs_now <= angle_dirs;
    z_now <= z;
    lp_now <= lp;
    angle_history[0] <= angle_dirs_now;
    for (int s = 1; s < ANGLE_STAGES; s++) begin
      angle_history[s] <= angle_history[s-1];
    end
  end

  qrd_phase_rotator #(
    .STEPS_PER_STAGE(PHASE_STEPS)
  ) u_phase (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .valid_next   (feeding),
    .mode_next    (phase_mode),
    .quadrant_next(quadrant),
    .dirs_next    (phase_stage_dirs_next),
    .x_in         (l_re_now),
    .y_in         (l_im_now),
    .x_out        (rotated_re),
    .y_out        (rotated_im)
  );

  qrd_angle_rotator #(
    .STEPS_PER_STAGE(ANGLE_STEPS)
  ) u_angle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .valid_next(feeding),
    .mode_next (angle_mode),
    .dirs_next (angle_stage_dirs_next),
    .x_in      (z_now),
    .y_in      (lp_now),
    .x_out     (z_new),
    .y_out     (l_new)
  );

  always #5 clk = !clk;

  // Result registers of vector n hold after the edge that ends cycle n + latency - 1
  logic [PHASE_LATENCY:0]   phase_pipe = '0;
  logic [ANGLE_LATENCY:0]   angle_pipe = '0;

  always @(posedge clk) begin
    phase_pipe <= {phase_pipe[PHASE_LATENCY-1:0], feeding};
    angle_pipe <= {angle_pipe[ANGLE_LATENCY-1:0], feeding};
  end

  int phase_file;
  int angle_file;
  int in_file;
  int fields;
  int gap;
  int vectors;
  logic [1:0]  v_phase_mode;
  logic [23:0] v_l_re;
  logic [23:0] v_l_im;
  logic [1:0]  v_quadrant;
  logic [21:0] v_phase_dirs;
  logic [1:0]  v_angle_mode;
  logic [27:0] v_angle_dirs;
  logic [27:0] v_z;
  logic [30:0] v_lp;
  string in_name;
  string out_name;

  always @(negedge clk) begin
    if (phase_pipe[PHASE_LATENCY]) begin
      $fwrite(phase_file, "%h %h\n", rotated_re, rotated_im);
    end
    if (angle_pipe[ANGLE_LATENCY]) begin
      $fwrite(angle_file, "%h %h\n", z_new, l_new);
    end
  end

  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +in=FILE +out=PREFIX");
    end
    in_file = $fopen(in_name, "r");
    phase_file = $fopen({out_name, ".phase"}, "w");
    angle_file = $fopen({out_name, ".angle"}, "w");
    if (in_file == 0 || phase_file == 0 || angle_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end
    vectors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (!$feof(in_file)) begin
      fields = $fscanf(in_file, "%d %h %h %h %h %h %h %h %h %h\n", gap, v_phase_mode, v_l_re, v_l_im, v_quadrant,
                       v_phase_dirs, v_angle_mode, v_angle_dirs, v_z, v_lp);
      if (fields != 10) begin
        break;
      end
      // Idle cycles carry random fields, which the gated stages must not take
      repeat (gap) begin
        feeding = 1'b0;
        phase_mode = 2'($urandom);
        l_re = 24'($urandom);
        l_im = 24'($urandom);
        quadrant = 2'($urandom);
        phase_dirs = 22'($urandom);
        angle_mode = 2'($urandom);
        angle_dirs = 28'($urandom);
        z = 28'($urandom);
        lp = 31'($urandom);
        @(negedge clk);
      end
      feeding = 1'b1;
      phase_mode = v_phase_mode;
      l_re = v_l_re;
      l_im = v_l_im;
      quadrant = v_quadrant;
      phase_dirs = v_phase_dirs;
      angle_mode = v_angle_mode;
      angle_dirs = v_angle_dirs;
      z = v_z;
      lp = v_lp;
      vectors++;
      @(negedge clk);
    end
    feeding = 1'b0;
    repeat (LATENCY + 3) @(negedge clk);
    $fclose(phase_file);
    $fclose(angle_file);
    $display("tb_rotators: %0d vectors, %0d and %0d micro-rotations a stage", vectors, PHASE_STEPS, ANGLE_STEPS);
    $finish;
  end

endmodule
