// Block-wide sizes, operation codes and unit latencies
package qrd_pkg;

  // Sizing
  localparam int NUM_TILES = 5;
  localparam int ROWS = 16;
  localparam int CARRIERS = 2;

  // Operation codes on the broadcast and the chain
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_DOWNDATE_PROJECT = 3'd2;
  localparam logic [2:0] OP_DOWNDATE_ROTATE = 3'd3;
  localparam logic [2:0] OP_REQUEST_PASS1 = 3'd4;
  localparam logic [2:0] OP_REQUEST_PASS2 = 3'd5;

  // Rotation cell modes
  localparam logic [1:0] MODE_BYPASS = 2'd0;
  localparam logic [1:0] MODE_CIRCULAR = 2'd1;
  localparam logic [1:0] MODE_HYPERBOLIC = 2'd2;

  // Unit latencies in cycles, input register to output register.
  // model/schedule.py reads these lines.
  localparam int PHASE_ROTATOR_LATENCY = 12;
  localparam int ANGLE_ROTATOR_LATENCY = 16;
  localparam int PROJECTION_LATENCY = 3;
  localparam int PHASE_VECTORING_LATENCY = 12;
  localparam int ANGLE_VECTORING_LATENCY = 17;
  localparam int NORM_LATENCY = 2;
  localparam int BANK_READ_LATENCY = 4;
  localparam int BANK_WRITE_LATENCY = 2;

endpackage
