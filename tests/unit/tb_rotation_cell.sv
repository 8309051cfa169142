// Unit testbench: plays vectors into qrd_rotation_cell and logs its outputs
module tb_rotation_cell;
  import qrd_pkg::*;

  localparam int DEPTH = PHASE_ROTATOR_LATENCY;
  localparam int PHASE_STAGES = PHASE_ROTATOR_LATENCY - 1;
  localparam int ANGLE_STAGES = ANGLE_ROTATOR_LATENCY - 2;
  localparam int PHASE_STEPS = (22 + PHASE_STAGES - 1) / PHASE_STAGES;
  localparam int ANGLE_STEPS = (28 + ANGLE_STAGES - 1) / ANGLE_STAGES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        valid_next = 1'b0;
  logic [23:0] l_re_next;
  logic [23:0] l_im_next;
  logic        phase_valid = 1'b0;
  logic [23:0] phase_l_re;
  logic [23:0] phase_l_im;
  logic [1:0]  phase_mode_next;
  logic [1:0]  phase_quadrant_next;
  logic [21:0] phase_dirs_next;
  logic [21:0] phase_dirs;
  logic [1:0]  angle_mode_next;
  logic [27:0] angle_dirs_next;
  logic [27:0] angle_dirs;
  logic [27:0] angle_z_re;
  logic [27:0] angle_z_im;
  logic        out_valid;
  logic [23:0] out_l_re;
  logic [23:0] out_l_im;
  logic [27:0] out_z_re;
  logic [27:0] out_z_im;

  // Stage s of each rotator reads the direction bits that were at its input
  // s cycles earlier. The rotators take them, and the mode, one cycle ahead:
  // the *_stage_dirs_next words hold what stage s reads in the next cycle.
  // The phase fields are presented a cycle ahead and the entry and its
  // valid follow from registers.
  logic [21:0] phase_history [PHASE_STAGES];
  logic [27:0] angle_history [ANGLE_STAGES];
  logic [21:0] phase_stage_dirs_next;
  logic [27:0] angle_stage_dirs_next;

  always_comb begin
    for (int p = 0; p < 22; p++) begin
      if (p < PHASE_STEPS) begin
        phase_stage_dirs_next[p] = phase_dirs_next[p];
      end else if (p < 2 * PHASE_STEPS) begin
        phase_stage_dirs_next[p] = phase_dirs[p];
      end else begin
        phase_stage_dirs_next[p] = phase_history[(p < 2 * PHASE_STEPS) ? 0 : p / PHASE_STEPS - 2][p];
      end
    end
    for (int p = 0; p < 28; p++) begin
      if (p < ANGLE_STEPS) begin
        angle_stage_dirs_next[p] = angle_dirs_next[p];
      end else if (p < 2 * ANGLE_STEPS) begin
        angle_stage_dirs_next[p] = angle_dirs[p];
      end else begin
        angle_stage_dirs_next[p] = angle_history[(p < 2 * ANGLE_STEPS) ? 0 : p / ANGLE_STEPS - 2][p];
      end
    end
  end

  always @(posedge clk) begin
    phase_valid <= valid_next;
    phase_l_re <= l_re_next;
    phase_l_im <= l_im_next;
    phase_dirs <= phase_dirs_next;
    phase_history[0] <= phase_dirs;
    for (int s = 1; s < PHASE_STAGES; s++) begin
      phase_history[s] <= phase_history[s-1];
    end
    angle_dirs <= angle_dirs_next;
    angle_history[0] <= angle_dirs;
    for (int s = 1; s < ANGLE_STAGES; s++) begin
      angle_history[s] <= angle_history[s-1];
    end
  end

  qrd_rotation_cell dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .phase_valid_next   (valid_next),
    .phase_valid        (phase_valid),
    .phase_mode_next    (phase_mode_next),
    .phase_l_re         (phase_l_re),
    .phase_l_im         (phase_l_im),
    .phase_quadrant_next(phase_quadrant_next),
    .phase_dirs_next    (phase_stage_dirs_next),
    .angle_mode_next    (angle_mode_next),
    .angle_dirs_next    (angle_stage_dirs_next),
    .angle_z_re         (angle_z_re),
    .angle_z_im         (angle_z_im),
    .out_valid          (out_valid),
    .out_l_re           (out_l_re),
    .out_l_im           (out_l_im),
    .out_z_re           (out_z_re),
    .out_z_im           (out_z_im)
  );

  always #5 clk = !clk;

  // Angle fields wait PHASE_ROTATOR_LATENCY cycles behind the phase entry,
  // which itself follows its presented fields by one
  logic        pending_valid [DEPTH+1];
  logic [1:0]  pending_mode [DEPTH+1];
  logic [27:0] pending_dirs [DEPTH+1];
  logic [27:0] pending_z_re [DEPTH+1];
  logic [27:0] pending_z_im [DEPTH+1];

  int in_file;
  int out_file;
  int fields;
  int gap;
  int vectors;
  int outputs;
  logic [1:0]  v_phase_mode;
  logic [23:0] v_l_re;
  logic [23:0] v_l_im;
  logic [1:0]  v_quadrant;
  logic [21:0] v_phase_dirs;
  logic [1:0]  v_angle_mode;
  logic [27:0] v_angle_dirs;
  logic [27:0] v_z_re;
  logic [27:0] v_z_im;
  string in_name;
  string out_name;

  // The mode and bits go one place ahead of the z inputs
  task automatic present_angle();
    if (pending_valid[DEPTH-1]) begin
      angle_mode_next = pending_mode[DEPTH-1];
      angle_dirs_next = pending_dirs[DEPTH-1];
    end else begin
      angle_mode_next = 2'($urandom);
      angle_dirs_next = 28'($urandom);
    end
    if (pending_valid[DEPTH]) begin
      angle_z_re = pending_z_re[DEPTH];
      angle_z_im = pending_z_im[DEPTH];
    end else begin
      angle_z_re = 28'($urandom);
      angle_z_im = 28'($urandom);
    end
  endtask

  task automatic advance();
    for (int i = DEPTH; i > 0; i--) begin
      pending_valid[i] = pending_valid[i-1];
      pending_mode[i] = pending_mode[i-1];
      pending_dirs[i] = pending_dirs[i-1];
      pending_z_re[i] = pending_z_re[i-1];
      pending_z_im[i] = pending_z_im[i-1];
    end
    pending_valid[0] = valid_next;
    pending_mode[0] = v_angle_mode;
    pending_dirs[0] = v_angle_dirs;
    pending_z_re[0] = v_z_re;
    pending_z_im[0] = v_z_im;
  endtask

  localparam int LATENCY = PHASE_ROTATOR_LATENCY + ANGLE_ROTATOR_LATENCY;

  logic [LATENCY-1:0] expected_valid = '0;

  always @(posedge clk) begin
    expected_valid <= {expected_valid[LATENCY-2:0], phase_valid};
    if (out_valid != expected_valid[LATENCY-1]) begin
      $fwrite(out_file, "latency\n");
    end
    if (out_valid) begin
      $fwrite(out_file, "%h %h %h %h\n", out_l_re, out_l_im, out_z_re, out_z_im);
      outputs++;
    end
  end

  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +in=FILE +out=FILE");
    end
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end
    for (int i = 0; i <= DEPTH; i++) begin
      pending_valid[i] = 1'b0;
    end
    vectors = 0;
    outputs = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (!$feof(in_file)) begin
      fields = $fscanf(in_file, "%d %h %h %h %h %h %h %h %h %h\n", gap, v_phase_mode, v_l_re, v_l_im,
                       v_quadrant, v_phase_dirs, v_angle_mode, v_angle_dirs, v_z_re, v_z_im);
      if (fields != 10) begin
        break;
      end
      repeat (gap) begin
        @(negedge clk);
        valid_next = 1'b0;
        phase_mode_next = 2'($urandom);
        l_re_next = 24'($urandom);
        l_im_next = 24'($urandom);
        phase_quadrant_next = 2'($urandom);
        phase_dirs_next = 22'($urandom);
        present_angle();
        advance();
      end
      @(negedge clk);
      valid_next = 1'b1;
      phase_mode_next = v_phase_mode;
      l_re_next = v_l_re;
      l_im_next = v_l_im;
      phase_quadrant_next = v_quadrant;
      phase_dirs_next = v_phase_dirs;
      present_angle();
      advance();
      vectors++;
    end

    repeat (PHASE_ROTATOR_LATENCY + ANGLE_ROTATOR_LATENCY + 5) begin
      @(negedge clk);
      valid_next = 1'b0;
      present_angle();
      advance();
    end
    $fclose(out_file);
    $display("tb_rotation_cell: %0d vectors in, %0d results out", vectors, outputs);
    $finish;
  end

endmodule
