// Rotation cell of the tile
//
// Applies one row's rotation to the row's factor entries and gain vector
// entries, one entry a cycle. The phase rotator turns the factor entry by the
// row's phase, then two angle rotators apply the real rotation to the real
// parts and to the imaginary parts of the pair (z, L). The angle inputs join
// PHASE_ROTATOR_LATENCY cycles after the phase inputs. Direction bits are
// not carried down the pipeline: stage s of each rotator reads its own bits
// s cycles after the entry's input cycle, so the caller keeps them per stage.
// Both rotators take their bits and mode one cycle ahead of that, and the
// phase rotator its quadrant too. The valid comes a cycle ahead as well, so
// that the rotators can open the clock gate of their first controls.
module qrd_rotation_cell
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        phase_valid_next,
  input  logic                        phase_valid,
  input  logic [1:0]                  phase_mode_next,
  input  logic [L_WIDTH-1:0]          phase_l_re,
  input  logic [L_WIDTH-1:0]          phase_l_im,
  input  logic [1:0]                  phase_quadrant_next,
  input  logic [CIRCULAR_STEPS-1:0]   phase_dirs_next,

  input  logic [1:0]                  angle_mode_next,
  input  logic [HYPERBOLIC_STEPS-1:0] angle_dirs_next,
  input  logic [Z_WIDTH-1:0]          angle_z_re,
  input  logic [Z_WIDTH-1:0]          angle_z_im,

  output logic                        out_valid,
  output logic [L_WIDTH-1:0]          out_l_re,
  output logic [L_WIDTH-1:0]          out_l_im,
  output logic [Z_WIDTH-1:0]          out_z_re,
  output logic [Z_WIDTH-1:0]          out_z_im
);

  // Micro-rotations a stage follow from the latencies of the package
  localparam int PHASE_STEPS = (CIRCULAR_STEPS + PHASE_ROTATOR_LATENCY - 2) / (PHASE_ROTATOR_LATENCY - 1);
  localparam int ANGLE_STEPS = (HYPERBOLIC_STEPS + ANGLE_ROTATOR_LATENCY - 3) / (ANGLE_ROTATOR_LATENCY - 2);
  localparam int LATENCY = PHASE_ROTATOR_LATENCY + ANGLE_ROTATOR_LATENCY;

  if ((CIRCULAR_STEPS + PHASE_STEPS - 1) / PHASE_STEPS + 1 != PHASE_ROTATOR_LATENCY) begin : g_phase_check
    $error("PHASE_ROTATOR_LATENCY cannot be met by a whole number of micro-rotations a stage");
  end

  if ((HYPERBOLIC_STEPS + ANGLE_STEPS - 1) / ANGLE_STEPS + 2 != ANGLE_ROTATOR_LATENCY) begin : g_angle_check
    $error("ANGLE_ROTATOR_LATENCY cannot be met by a whole number of micro-rotations a stage");
  end

  // Phase step
  logic signed [PHASE_ROTATOR_WIDTH-1:0] rotated_re;
  logic signed [PHASE_ROTATOR_WIDTH-1:0] rotated_im;

  qrd_phase_rotator #(
    .STEPS_PER_STAGE(PHASE_STEPS)
  ) u_phase (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .valid_next   (phase_valid_next),
    .mode_next    (phase_mode_next),
    .quadrant_next(phase_quadrant_next),
    .dirs_next    (phase_dirs_next),
    .x_in         (phase_l_re),
    .y_in         (phase_l_im),
    .x_out        (rotated_re),
    .y_out        (rotated_im)
  );

  // Valid pipeline, from the phase entry to the output
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], phase_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // The angle step's pair arrives PHASE_ROTATOR_LATENCY cycles after the
  // phase entry
  logic angle_valid_next;

  assign angle_valid_next = valid_pipe[PHASE_ROTATOR_LATENCY-2];

  // Angle step, real and imaginary parts
  qrd_angle_rotator #(
    .STEPS_PER_STAGE(ANGLE_STEPS)
  ) u_angle_re (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .valid_next(angle_valid_next),
    .mode_next (angle_mode_next),
    .dirs_next (angle_dirs_next),
    .x_in      (angle_z_re),
    .y_in      (rotated_re),
    .x_out     (out_z_re),
    .y_out     (out_l_re)
  );

  qrd_angle_rotator #(
    .STEPS_PER_STAGE(ANGLE_STEPS)
  ) u_angle_im (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .valid_next(angle_valid_next),
    .mode_next (angle_mode_next),
    .dirs_next (angle_dirs_next),
    .x_in      (angle_z_im),
    .y_in      (rotated_im),
    .x_out     (out_z_im),
    .y_out     (out_l_im)
  );

endmodule
