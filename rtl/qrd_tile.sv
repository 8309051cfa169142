// Tile of the Habanera-QRD array
//
// The tile holds up to MAX_ROWS rows of the factor and runs every row of
// every operation at the fixed offsets of the schedule package. We keep the
// operations of the last HISTORY_SLOTS slots, and for each cycle of the slot
// the event tables name the row and the age of the operation that acts. We
// decode these events a cycle ahead into registers. A row's entries then run
// in lockstep through the bank, the rotation cell, the projection lane and
// the write port, led by a token pipeline. Each rotator stage takes its
// direction bits from the held register of the row whose token is at that
// stage, so a row's bits are written and read two at a time. Every
// register group that holds while idle sits behind a clock gate, opened by
// the valid of its token stage or by the event that loads it.
module qrd_tile
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
  import qrd_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_index,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        factor_rd_en,
  output logic [7:0]  factor_rd_addr,
  input  logic [47:0] factor_rd_data,
  output logic        factor_wr_en,
  output logic [7:0]  factor_wr_addr,
  output logic [47:0] factor_wr_data,
  input  logic        broadcast_valid,
  input  logic [2:0]  broadcast_kind,
  input  logic [3:0]  broadcast_slot,
  input  logic        broadcast_first,
  input  logic        broadcast_last,
  input  logic        broadcast_elem_valid,
  input  logic [31:0] broadcast_elem0,
  input  logic [31:0] broadcast_elem1,
  input  logic        eastward_in_valid,
  input  logic        eastward_in_conv_valid,
  input  logic [2:0]  eastward_in_kind,
  input  logic [3:0]  eastward_in_slot,
  input  logic [4:0]  eastward_in_row,
  input  logic        eastward_in_flag,
  input  logic [63:0] eastward_in_conv,
  input  logic [63:0] eastward_in_entry,
  input  logic [31:0] eastward_in_elem,
  output logic        eastward_out_valid,
  output logic        eastward_out_conv_valid,
  output logic [2:0]  eastward_out_kind,
  output logic [3:0]  eastward_out_slot,
  output logic [4:0]  eastward_out_row,
  output logic        eastward_out_flag,
  output logic [63:0] eastward_out_conv,
  output logic [63:0] eastward_out_entry,
  output logic [31:0] eastward_out_elem,
  input  logic        westward_in_valid,
  input  logic        westward_in_conv_valid,
  input  logic [2:0]  westward_in_kind,
  input  logic [3:0]  westward_in_slot,
  input  logic [4:0]  westward_in_row,
  input  logic        westward_in_flag,
  input  logic [63:0] westward_in_conv,
  input  logic [63:0] westward_in_entry,
  input  logic [31:0] westward_in_elem,
  output logic        westward_out_valid,
  output logic        westward_out_conv_valid,
  output logic [2:0]  westward_out_kind,
  output logic [3:0]  westward_out_slot,
  output logic [4:0]  westward_out_row,
  output logic        westward_out_flag,
  output logic [63:0] westward_out_conv,
  output logic [63:0] westward_out_entry,
  output logic [31:0] westward_out_elem
);

  // Token stages, counted from the read address register
  localparam int ROTATE_STAGE = BANK_READ_LATENCY;
  localparam int ANGLE_STAGE = ROTATE_STAGE + PHASE_ROTATOR_LATENCY;
  localparam int LANE_STAGE = ANGLE_STAGE + ANGLE_ROTATOR_LATENCY;
  localparam int SEND_STAGE = LANE_STAGE + PROJECTION_LATENCY;
  localparam int WRITE_STAGE = SEND_STAGE + 1;
  localparam int TOKEN_STAGES = WRITE_STAGE + 1;

  // Rotator stages and the direction bits that each one reads
  localparam int PHASE_STAGES = PHASE_ROTATOR_LATENCY - 1;
  localparam int ANGLE_STAGES = ANGLE_ROTATOR_LATENCY - 2;
  localparam int PHASE_STEPS = (CIRCULAR_STEPS + PHASE_STAGES - 1) / PHASE_STAGES;
  localparam int ANGLE_STEPS = (HYPERBOLIC_STEPS + ANGLE_STAGES - 1) / ANGLE_STAGES;

  // Direction bits leave the vectoring cell two at a time
  localparam int PHASE_PAIRS = CIRCULAR_STEPS / 2;
  localparam int ANGLE_PAIRS = HYPERBOLIC_STEPS / 2;

  localparam logic [A_WIDTH-1:0] ONE_A = A_WIDTH'(1) << A_FRAC;
  localparam logic [N_WIDTH-1:0] ONE_N = N_WIDTH'(1) << N_FRAC;
  localparam logic [N_WIDTH-1:0] N_MAX = {1'b0, {(N_WIDTH - 1){1'b1}}};

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [3:0] slot;
    logic       first;
    logic       last;
    logic       parity;
  } op_t;

  typedef struct packed {
    logic       hit;
    op_t        op;
    logic [2:0] pos;
    logic [4:0] row;
  } event_t;

  typedef struct packed {
    logic       valid;
    op_t        op;
    logic [2:0] pos;
    logic [4:0] row;
    logic [4:0] k;
  } token_t;

  // Operation classes
  function automatic logic rotates(input logic [2:0] kind);
    return (kind == OP_UPDATE) || (kind == OP_DOWNDATE_ROTATE);
  endfunction

  function automatic logic projects(input logic [2:0] kind);
    return (kind == OP_DOWNDATE_PROJECT) || (kind == OP_REQUEST_PASS1);
  endfunction

  function automatic logic lane_active(input logic [2:0] kind, input logic last);
    return ((kind == OP_UPDATE) && !last) || (kind == OP_DOWNDATE_PROJECT) ||
           (kind == OP_REQUEST_PASS1) || (kind == OP_REQUEST_PASS2);
  endfunction

  function automatic logic [1:0] rotation_mode(input logic [2:0] kind);
    if (kind == OP_UPDATE) begin
      return MODE_CIRCULAR;
    end
    if (kind == OP_DOWNDATE_ROTATE) begin
      return MODE_HYPERBOLIC;
    end
    return MODE_BYPASS;
  endfunction

  function automatic logic carrier_of(input logic [3:0] slot);
    return int'(slot) >= SLOTS_PER_CARRIER;
  endfunction

  // Delay-line taps that some row reads
  function automatic logic [63:0] taps_used(input int tap_of_row [ROWS+1]);
    logic [63:0] used;
    used = '0;
    for (int r = 0; r <= ROWS; r++) begin
      used[tap_of_row[r]] = 1'b1;
    end
    return used;
  endfunction

  // Input registers
  logic        bcast_valid_q;
  logic [2:0]  bcast_kind_q;
  logic [3:0]  bcast_slot_q;
  logic        bcast_first_q;
  logic        bcast_last_q;
  logic [31:0] bcast_elem0_q;
  logic [31:0] bcast_elem1_q;
  logic [63:0] in_entry_q [2];
  logic [63:0] in_conv_q [2];
  logic [31:0] in_elem_q [2];
  logic        in_flag_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= broadcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_kind_q <= broadcast_kind;
    bcast_slot_q <= broadcast_slot;
    bcast_first_q <= broadcast_first;
    bcast_last_q <= broadcast_last;
    bcast_elem0_q <= broadcast_elem0;
    bcast_elem1_q <= broadcast_elem1;
    in_entry_q[0] <= eastward_in_entry;
    in_conv_q[0] <= eastward_in_conv;
    in_elem_q[0] <= eastward_in_elem;
    in_flag_q[0] <= eastward_in_flag;
    in_entry_q[1] <= westward_in_entry;
    in_conv_q[1] <= westward_in_conv;
    in_elem_q[1] <= westward_in_elem;
    in_flag_q[1] <= westward_in_flag;
  end

  // The receiving row follows its own schedule, so the beat descriptions of
  // the incoming buses are left for observation
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, broadcast_elem_valid,
                           eastward_in_valid, eastward_in_conv_valid, eastward_in_kind,
                           eastward_in_slot, eastward_in_row,
                           westward_in_valid, westward_in_conv_valid, westward_in_kind,
                           westward_in_slot, westward_in_row};

  assign scan_out = '0;

  // Tile position. The strap is static, so it is loaded on every cycle and
  // the rows of each position are decoded from it into registers.
  function automatic logic [4:0] tile_row(input logic [2:0] tile, input int position);
    if ((position >= MAX_ROWS) || (int'(tile) >= NUM_TILES)) begin
      return '0;
    end
    return 5'(TILE_ROW[tile][position]);
  endfunction

  logic [NUM_TILES-1:0] tile_hot;
  logic [4:0]           position_row [8];
  logic [7:0]           position_base [8];

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_hot[t] <= int'(tile_index) == t;
    end
    for (int p = 0; p < 8; p++) begin
      position_row[p] <= tile_row(tile_index, p);
      position_base[p] <= 8'(ROW_BASE[tile_row(tile_index, p)]);
    end
  end

  // Operation history and slot cycle. The slot cycle is kept one-hot, so
  // that the event tables become AND-OR terms of register bits.
  op_t                    history [HISTORY_SLOTS];
  op_t                    history_next [HISTORY_SLOTS];
  op_t                    new_entry;
  logic [SLOT_CYCLES-1:0] cycle_hot;
  logic [SLOT_CYCLES-1:0] cycle_ahead;
  logic                   parity;
  logic                   slot_start;

  assign slot_start = bcast_valid_q || cycle_hot[SLOT_CYCLES-1];
  assign cycle_ahead = {cycle_hot[SLOT_CYCLES-2:0], 1'b0};

  always_comb begin
    new_entry.valid = bcast_valid_q;
    new_entry.kind = bcast_valid_q ? bcast_kind_q : OP_NONE;
    new_entry.slot = bcast_slot_q;
    new_entry.first = bcast_first_q;
    new_entry.last = bcast_last_q;
    new_entry.parity = !parity;
    history_next[0] = new_entry;
    for (int i = 1; i < HISTORY_SLOTS; i++) begin
      history_next[i] = history[i-1];
    end
  end

  logic history_clk;

  qrd_clock_gate u_history_gate (
    .clk      (clk),
    .enable   (slot_start),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY_SLOTS; i++) begin
        history[i] <= '0;
      end
    end else begin
      history <= history_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_hot <= SLOT_CYCLES'(1);
      parity <= 1'b0;
    end else begin
      cycle_hot <= slot_start ? SLOT_CYCLES'(1) : cycle_ahead;
      parity <= parity ^ slot_start;
    end
  end

  // Events of the next cycle. Both candidates are decoded, the next slot
  // cycle of this slot against the present history and cycle 0 of a new
  // slot against the shifted history, and the slot start picks one.
  function automatic logic [7:0] table_word(input logic [7:0] words [NUM_TILES][SLOT_CYCLES],
                                            input logic [SLOT_CYCLES-1:0] cycle);
    logic [7:0] word;
    word = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int c = 0; c < SLOT_CYCLES; c++) begin
        if (tile_hot[t] && cycle[c]) begin
          word = word | words[t][c];
        end
      end
    end
    return word;
  endfunction

  function automatic event_t decode(input logic [7:0] word, input logic shifted);
    event_t result;
    int     age;
    result = '0;
    age = int'(word[6:3]);
    if (word[7] && (age < HISTORY_SLOTS)) begin
      if (!shifted) begin
        result.op = history[age];
      end else if (age == 0) begin
        result.op = new_entry;
      end else begin
        result.op = history[age-1];
      end
      result.hit = result.op.valid && (result.op.kind != OP_NONE);
      result.pos = word[2:0];
      result.row = position_row[word[2:0]];
    end
    return result;
  endfunction

  function automatic event_t next_event(input logic [7:0] words [NUM_TILES][SLOT_CYCLES]);
    if (slot_start) begin
      return decode(table_word(words, SLOT_CYCLES'(1)), 1'b1);
    end
    return decode(table_word(words, cycle_ahead), 1'b0);
  endfunction

  event_t ev_read;
  event_t ev_phase;
  event_t ev_angle;
  event_t ev_gamma_in;
  event_t ev_phase_done;
  event_t ev_angle_done;
  event_t ev_gamma_send;
  event_t ev_running_in;
  event_t ev_row_sum;
  event_t ev_norm;
  event_t ev_running_send;
  event_t ev_result;
  event_t ev_z_in;
  event_t ev_late_in;

  event_t ev_read_next;
  event_t ev_phase_next;
  event_t ev_angle_next;
  event_t ev_gamma_in_next;
  event_t ev_phase_done_next;
  event_t ev_angle_done_next;
  event_t ev_gamma_send_next;
  event_t ev_running_in_next;
  event_t ev_row_sum_next;
  event_t ev_norm_next;
  event_t ev_running_send_next;
  event_t ev_result_next;
  event_t ev_z_in_next;
  event_t ev_late_in_next;

  always_comb begin
    ev_read_next = next_event(EVENT_READ);
    ev_phase_next = next_event(EVENT_PHASE);
    ev_angle_next = next_event(EVENT_ANGLE);
    ev_gamma_in_next = next_event(EVENT_GAMMA_IN);
    ev_phase_done_next = next_event(EVENT_PHASE_DONE);
    ev_angle_done_next = next_event(EVENT_ANGLE_DONE);
    ev_gamma_send_next = next_event(EVENT_GAMMA_SEND);
    ev_running_in_next = next_event(EVENT_RUNNING_IN);
    ev_row_sum_next = next_event(EVENT_ROW_SUM);
    ev_norm_next = next_event(EVENT_NORM);
    ev_running_send_next = next_event(EVENT_RUNNING_SEND);
    ev_result_next = next_event(EVENT_RESULT);
    ev_z_in_next = next_event(EVENT_Z_IN);
    ev_late_in_next = next_event(EVENT_LATE_IN);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_read <= '0;
      ev_phase <= '0;
      ev_angle <= '0;
      ev_gamma_in <= '0;
      ev_phase_done <= '0;
      ev_angle_done <= '0;
      ev_gamma_send <= '0;
      ev_running_in <= '0;
      ev_row_sum <= '0;
      ev_norm <= '0;
      ev_running_send <= '0;
      ev_result <= '0;
      ev_z_in <= '0;
      ev_late_in <= '0;
    end else begin
      ev_read <= ev_read_next;
      ev_phase <= ev_phase_next;
      ev_angle <= ev_angle_next;
      ev_gamma_in <= ev_gamma_in_next;
      ev_phase_done <= ev_phase_done_next;
      ev_angle_done <= ev_angle_done_next;
      ev_gamma_send <= ev_gamma_send_next;
      ev_running_in <= ev_running_in_next;
      ev_row_sum <= ev_row_sum_next;
      ev_norm <= ev_norm_next;
      ev_running_send <= ev_running_send_next;
      ev_result <= ev_result_next;
      ev_z_in <= ev_z_in_next;
      ev_late_in <= ev_late_in_next;
    end
  end

  // Incoming beats: the z line and the element and weight line. Tap 0 is
  // the bus register itself, and the lane takes its tap one stage early.
  localparam int Z_BITS = 2 * Z_WIDTH;
  localparam int LATE_BITS = 32 + 64;

  logic [Z_BITS-1:0]    z_line [Z_TAPS-1];
  logic [LATE_BITS-1:0] late_line [LATE_TAPS-1];
  logic                 z_west;
  logic                 late_west;

  always_ff @(posedge clk) begin
    z_west <= ROW_IN_WEST[ev_z_in_next.row] != 0;
    late_west <= ROW_IN_WEST[ev_late_in_next.row] != 0;
  end

  logic [Z_BITS-1:0]    z_line_next;

  assign z_line_next = {in_entry_q[z_west][32+Z_WIDTH-1:32], in_entry_q[z_west][Z_WIDTH-1:0]};

  // Each line stage loads only when a scheduled beat reaches it. The beat
  // events mark the cycles in which a beat sits in the bus register, and a
  // valid bit runs beside the line. The stages are clocked apart, so each
  // keeps its word in a register of its own, which synthesis would
  // otherwise collect with the others into one memory.
  logic [Z_TAPS-2:0]    z_load;
  logic [LATE_TAPS-2:0] late_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_load[Z_TAPS-2:1] <= '0;
      late_load[LATE_TAPS-2:1] <= '0;
    end else begin
      z_load[Z_TAPS-2:1] <= z_load[Z_TAPS-3:0];
      late_load[LATE_TAPS-2:1] <= late_load[LATE_TAPS-3:0];
    end
  end

  assign z_load[0] = ev_z_in.hit;
  assign late_load[0] = ev_late_in.hit;

  for (genvar i = 0; i < Z_TAPS - 1; i++) begin : g_z_line
    logic stage_clk;

    qrd_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (z_load[i]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    logic [Z_BITS-1:0] word;

    if (i == 0) begin : g_input
      always_ff @(posedge stage_clk) begin
        word <= z_line_next;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        word <= z_line[i-1];
      end
    end

    assign z_line[i] = word;
  end

  for (genvar i = 0; i < LATE_TAPS - 1; i++) begin : g_late_line
    logic stage_clk;

    qrd_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (late_load[i]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    logic [LATE_BITS-1:0] word;

    if (i == 0) begin : g_input
      always_ff @(posedge stage_clk) begin
        word <= {in_elem_q[late_west], in_conv_q[late_west]};
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        word <= late_line[i-1];
      end
    end

    assign late_line[i] = word;
  end

  // Entry tokens: a read event starts a burst of one token an entry
  token_t       token [TOKEN_STAGES];
  token_t       new_token;
  logic         burst_active;
  token_t       burst;

  always_comb begin
    new_token = '0;
    if (ev_read.hit) begin
      new_token.valid = 1'b1;
      new_token.op = ev_read.op;
      new_token.pos = ev_read.pos;
      new_token.row = ev_read.row;
      new_token.k = 5'd1;
    end else if (burst_active) begin
      new_token = burst;
    end
  end

  logic   token_valid [TOKEN_STAGES];
  token_t token_data [TOKEN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      for (int i = 0; i < TOKEN_STAGES; i++) begin
        token_valid[i] <= 1'b0;
      end
    end else begin
      burst_active <= new_token.valid && (new_token.k != new_token.row);
      token_valid[0] <= new_token.valid;
      for (int i = 1; i < TOKEN_STAGES; i++) begin
        token_valid[i] <= token_valid[i-1];
      end
    end
  end

  // A token stage loads only behind a valid token
  logic [TOKEN_STAGES-1:0] token_load;

  assign token_load[0] = new_token.valid;

  for (genvar i = 0; i < TOKEN_STAGES; i++) begin : g_token
    if (i > 0) begin : g_link
      assign token_load[i] = token_valid[i-1];
    end

    logic stage_clk;

    qrd_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (token_load[i]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    token_t data;

    if (i == 0) begin : g_entry
      always_ff @(posedge stage_clk) begin
        burst.valid <= 1'b1;
        burst.op <= new_token.op;
        burst.pos <= new_token.pos;
        burst.row <= new_token.row;
        burst.k <= new_token.k + 5'd1;
        data <= new_token;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        data <= token_data[i-1];
      end
    end

    assign token_data[i] = data;
  end

  always_comb begin
    for (int i = 0; i < TOKEN_STAGES; i++) begin
      token[i] = token_data[i];
      token[i].valid = token_valid[i];
    end
  end

  function automatic logic [7:0] entry_address(input logic [3:0] slot, input logic [4:0] row,
                                               input logic [4:0] k);
    return 8'(int'(slot) * BAND + ROW_BASE[row] + int'(k) - 1);
  endfunction

  // Bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_rd_en <= 1'b0;
    end else begin
      factor_rd_en <= new_token.valid && !((new_token.op.kind == OP_UPDATE) && new_token.op.first);
    end
  end

  // The address of a burst's first entry is formed a cycle ahead, and the
  // burst counts on from the last address
  logic [7:0] read_start;
  logic [7:0] burst_address;
  logic [7:0] read_address;

  always_comb begin
    if (ev_read.hit) begin
      read_address = read_start;
    end else if (burst_active) begin
      read_address = burst_address;
    end else begin
      read_address = entry_address('0, '0, '0);
    end
  end

  always_ff @(posedge clk) begin
    read_start <= 8'(int'(ev_read_next.op.slot) * BAND) + position_base[ev_read_next.pos];
    burst_address <= read_address + 8'd1;
    factor_rd_addr <= read_address;
  end

  // Held values of each row
  logic [A_WIDTH-1:0]          magnitude [MAX_ROWS];
  logic [A_WIDTH-1:0]          gamma_in [MAX_ROWS];
  logic [2*A_WIDTH-1:0]        projection [MAX_ROWS][2];
  logic [2*A_WIDTH-1:0]        cancel_projection [MAX_ROWS];
  logic [15:0]                 held_m_re [MAX_ROWS];
  logic [15:0]                 held_m_im [MAX_ROWS];
  logic [4:0]                  held_e [MAX_ROWS];
  logic [31:0]                 element [MAX_ROWS][2];
  logic [N_WIDTH-1:0]          running_in [MAX_ROWS];
  logic                        running_flag_in [MAX_ROWS];

  // Vectoring cell
  logic                        vec_valid_next;
  logic                        vec_angle_next;
  logic                        vec_hyperbolic_next;
  logic [2:0]                  vec_tag_next;
  logic [A_WIDTH-1:0]          vec_x_next;
  logic [A_WIDTH-1:0]          vec_y_next;
  logic                        vec_phase_valid;
  logic                        vec_angle_valid;
  logic [PHASE_PAIRS-1:0]      phase_pair_valid;
  logic [PHASE_PAIRS-1:0][2:0] phase_pair_tag;
  logic [1:0]                  pair_quadrant;
  logic [CIRCULAR_STEPS-1:0]   phase_pair_dirs;
  logic [ANGLE_PAIRS-1:0]      angle_pair_valid;
  logic [ANGLE_PAIRS-1:0][2:0] angle_pair_tag;
  logic [HYPERBOLIC_STEPS-1:0] angle_pair_dirs;
  logic [A_WIDTH-1:0]          vec_value;

  qrd_vectoring_cell u_vectoring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .in_valid_next     (vec_valid_next),
    .in_angle_next     (vec_angle_next),
    .in_hyperbolic_next(vec_hyperbolic_next),
    .in_tag_next       (vec_tag_next),
    .in_x_next         (vec_x_next),
    .in_y_next         (vec_y_next),
    .phase_pair_valid(phase_pair_valid),
    .phase_pair_tag  (phase_pair_tag),
    .phase_quadrant  (pair_quadrant),
    .phase_dirs      (phase_pair_dirs),
    .angle_pair_valid(angle_pair_valid),
    .angle_pair_tag  (angle_pair_tag),
    .angle_dirs      (angle_pair_dirs),
    .out_phase_valid (vec_phase_valid),
    .out_angle_valid (vec_angle_valid),
    .out_value       (vec_value)
  );

  // Phase source: the carrier's held projection, the first update's
  // broadcast element or the downdate's held projection
  logic [2*A_WIDTH-1:0] phase_source;
  logic [A_WIDTH-1:0]   gamma_source;
  logic                 gamma_direct;

  always_comb begin
    if (ev_phase.op.first && (ev_phase.op.kind == OP_UPDATE)) begin
      phase_source = {A_WIDTH'(signed'(bcast_elem1_q[31:16])) << FIRST_UPDATE_SHIFT,
                      A_WIDTH'(signed'(bcast_elem1_q[15:0])) << FIRST_UPDATE_SHIFT};
    end else if (ev_phase.op.kind == OP_UPDATE) begin
      phase_source = projection[ev_phase.pos][carrier_of(ev_phase.op.slot)];
    end else begin
      phase_source = cancel_projection[ev_phase.pos];
    end
  end

  // Field of the incoming bus of a row
  function automatic logic [63:0] in_field(input logic [4:0] row, input logic entry);
    logic west;
    west = ROW_IN_WEST[row] != 0;
    return entry ? in_entry_q[west] : in_conv_q[west];
  endfunction

  // A conversion factor that arrives in the cycle before the angle step goes
  // straight from the bus register into the vectoring cell
  function automatic logic gamma_from_bus(input int row);
    if (row < 2) begin
      return 1'b0;
    end
    return ROW_ANGLE[row] - 1 == ROW_ANGLE[row-1] + ANGLE_VECTORING_LATENCY + 2 + ROW_GAMMA_WAIT[row-1];
  endfunction

  logic [63:0] gamma_field;
  logic [63:0] gamma_in_field;

  assign gamma_direct = gamma_from_bus(int'(ev_angle.row));
  assign gamma_field = in_field(ev_angle.row, ROW_GAMMA_ENTRY[ev_angle.row-1] != 0);
  assign gamma_in_field = in_field(ev_gamma_in.row, ROW_GAMMA_ENTRY[ev_gamma_in.row-1] != 0);

  always_comb begin
    if (ev_angle.row == 5'd1) begin
      gamma_source = ONE_A;
    end else if (gamma_direct) begin
      gamma_source = gamma_field[A_WIDTH-1:0];
    end else begin
      gamma_source = gamma_in[ev_angle.pos];
    end
  end

  // The vectoring cell registers the step itself, with the controls of its
  // entry slot decoded, so it takes the step before that register
  assign vec_valid_next = (ev_phase.hit && rotates(ev_phase.op.kind)) || (ev_angle.hit && rotates(ev_angle.op.kind));

  always_comb begin
    if (ev_angle.hit && rotates(ev_angle.op.kind)) begin
      vec_angle_next = 1'b1;
      vec_hyperbolic_next = ev_angle.op.kind == OP_DOWNDATE_ROTATE;
      vec_tag_next = ev_angle.pos;
      vec_x_next = gamma_source;
      vec_y_next = magnitude[ev_angle.pos];
    end else begin
      vec_angle_next = 1'b0;
      vec_hyperbolic_next = 1'b0;
      vec_tag_next = ev_phase.pos;
      vec_x_next = phase_source[A_WIDTH-1:0];
      vec_y_next = phase_source[2*A_WIDTH-1:A_WIDTH];
    end
  end

  // Magnitude, conversion factor and elements of each row. Every row is
  // clocked on its own, so its registers are kept apart from the arrays,
  // which synthesis would otherwise collect into one memory.
  for (genvar p = 0; p < MAX_ROWS; p++) begin : g_vectoring_row
    logic magnitude_clk;

    qrd_clock_gate u_magnitude_gate (
      .clk      (clk),
      .enable   (ev_phase_done.hit && rotates(ev_phase_done.op.kind) && (ev_phase_done.pos == 3'(p))),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(magnitude_clk)
    );

    logic [A_WIDTH-1:0] magnitude_value;

    always_ff @(posedge magnitude_clk) begin
      magnitude_value <= vec_value;
    end

    assign magnitude[p] = magnitude_value;

    logic gamma_clk;

    qrd_clock_gate u_gamma_gate (
      .clk      (clk),
      .enable   (ev_gamma_in.hit && rotates(ev_gamma_in.op.kind) && (ev_gamma_in.pos == 3'(p))),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(gamma_clk)
    );

    logic [A_WIDTH-1:0] gamma_value;

    always_ff @(posedge gamma_clk) begin
      gamma_value <= gamma_in_field[A_WIDTH-1:0];
    end

    assign gamma_in[p] = gamma_value;

    for (genvar c = 0; c < 2; c++) begin : g_parity
      logic element_clk;

      qrd_clock_gate u_element_gate (
        .clk      (clk),
        .enable   (ev_phase.hit && (ev_phase.pos == 3'(p)) && (ev_phase.op.parity == 1'(c))),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .gated_clk(element_clk)
      );

      logic [31:0] element_value;

      always_ff @(posedge element_clk) begin
        element_value <= bcast_elem0_q;
      end

      assign element[p][c] = element_value;
    end
  end

  logic [A_WIDTH-1:0] gamma_out;

  logic gamma_out_clk;

  qrd_clock_gate u_gamma_out_gate (
    .clk      (clk),
    .enable   (ev_angle_done.hit),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(gamma_out_clk)
  );

  always_ff @(posedge gamma_out_clk) begin
    gamma_out <= vec_value;
  end

  // Direction bits of each row, written a pair at a time as the vectoring
  // cell finds them. The angle bits are in the rotator's position order.
  logic [1:0]                  phase_quadrant [MAX_ROWS];
  logic [CIRCULAR_STEPS-1:0]   phase_dirs [MAX_ROWS];
  logic [HYPERBOLIC_STEPS-1:0] angle_dirs [MAX_ROWS];
  logic [1:0]                  phase_quadrant_next [MAX_ROWS];
  logic [CIRCULAR_STEPS-1:0]   phase_dirs_next [MAX_ROWS];
  logic [HYPERBOLIC_STEPS-1:0] angle_dirs_next [MAX_ROWS];

  always_comb begin
    for (int p = 0; p < MAX_ROWS; p++) begin
      phase_quadrant_next[p] = phase_quadrant[p];
      phase_dirs_next[p] = phase_dirs[p];
      angle_dirs_next[p] = angle_dirs[p];
      if (phase_pair_valid[0] && (int'(phase_pair_tag[0]) == p)) begin
        phase_quadrant_next[p] = pair_quadrant;
      end
      for (int j = 0; j < PHASE_PAIRS; j++) begin
        if (phase_pair_valid[j] && (int'(phase_pair_tag[j]) == p)) begin
          phase_dirs_next[p][2*j +: 2] = phase_pair_dirs[2*j +: 2];
        end
      end
      for (int j = 0; j < ANGLE_PAIRS; j++) begin
        if (angle_pair_valid[j] && (int'(angle_pair_tag[j]) == p)) begin
          angle_dirs_next[p][2*j +: 2] = angle_pair_dirs[2*j +: 2];
        end
      end
    end
  end

  // A row's bits load when a pair of its own arrives
  for (genvar p = 0; p < MAX_ROWS; p++) begin : g_direction_row
    logic phase_load;
    logic angle_load;

    always_comb begin
      phase_load = 1'b0;
      angle_load = 1'b0;
      for (int j = 0; j < PHASE_PAIRS; j++) begin
        phase_load |= phase_pair_valid[j] && (phase_pair_tag[j] == 3'(p));
      end
      for (int j = 0; j < ANGLE_PAIRS; j++) begin
        angle_load |= angle_pair_valid[j] && (angle_pair_tag[j] == 3'(p));
      end
    end

    logic phase_clk;

    qrd_clock_gate u_phase_gate (
      .clk      (clk),
      .enable   (phase_load),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(phase_clk)
    );

    logic [1:0]                quadrant_value;
    logic [CIRCULAR_STEPS-1:0] phase_value;

    always_ff @(posedge phase_clk) begin
      quadrant_value <= phase_quadrant_next[p];
      phase_value <= phase_dirs_next[p];
    end

    assign phase_quadrant[p] = quadrant_value;
    assign phase_dirs[p] = phase_value;

    logic angle_clk;

    qrd_clock_gate u_angle_gate (
      .clk      (clk),
      .enable   (angle_load),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(angle_clk)
    );

    logic [HYPERBOLIC_STEPS-1:0] angle_value;

    always_ff @(posedge angle_clk) begin
      angle_value <= angle_dirs_next[p];
    end

    assign angle_dirs[p] = angle_value;
  end

  // Bits of each rotator stage, picked in the cycle before the stage needs
  // them by the token one stage earlier. The pick reads the held bits as
  // they will be in the next cycle, so a pair that the vectoring cell
  // delivers in that cycle is taken and no row-select mux sits in front of
  // the rotator adders.
  // The rotators register their bits themselves, decoded with the mode, so
  // they take the pick before its register.
  logic [1:0]                  quadrant_taken_next;
  logic [CIRCULAR_STEPS-1:0]   phase_taken_next;
  logic [HYPERBOLIC_STEPS-1:0] angle_taken_next;

  always_comb begin
    quadrant_taken_next = phase_quadrant_next[token[ROTATE_STAGE-1].pos];
    for (int b = 0; b < CIRCULAR_STEPS; b++) begin
      phase_taken_next[b] = phase_dirs_next[token[ROTATE_STAGE + b / PHASE_STEPS - 1].pos][b];
    end
    for (int b = 0; b < HYPERBOLIC_STEPS; b++) begin
      angle_taken_next[b] = angle_dirs_next[token[ANGLE_STAGE + b / ANGLE_STEPS - 1].pos][b];
    end
  end

  // Rotation cell
  token_t                 rotate_token;
  token_t                 angle_token;
  logic [L_WIDTH-1:0]     rotate_l_re;
  logic [L_WIDTH-1:0]     rotate_l_im;
  logic [Z_WIDTH-1:0]     angle_z_re;
  logic [Z_WIDTH-1:0]     angle_z_im;
  logic [Z_BITS-1:0]      z_tap;
  logic                   rotated_valid;
  logic [L_WIDTH-1:0]     rotated_l_re;
  logic [L_WIDTH-1:0]     rotated_l_im;
  logic [Z_WIDTH-1:0]     rotated_z_re;
  logic [Z_WIDTH-1:0]     rotated_z_im;

  assign rotate_token = token[ROTATE_STAGE];
  assign angle_token = token[ANGLE_STAGE];

  // Phase inputs, decoded a stage ahead like the angle inputs below. The
  // rotator takes the mode a stage ahead and registers it itself.
  token_t     rotate_next_token;
  logic [1:0] phase_mode_next;
  logic       rotate_initial;
  logic       rotate_diagonal;

  assign rotate_next_token = token[ROTATE_STAGE-1];
  assign phase_mode_next = rotates(rotate_next_token.op.kind) ? MODE_CIRCULAR : MODE_BYPASS;

  logic [47:0] rd_data_q;

  logic rotate_input_clk;

  qrd_clock_gate u_rotate_input_gate (
    .clk      (clk),
    .enable   (rotate_next_token.valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(rotate_input_clk)
  );

  always_ff @(posedge rotate_input_clk) begin
    rd_data_q <= factor_rd_data;
    rotate_initial <= (rotate_next_token.op.kind == OP_UPDATE) && rotate_next_token.op.first;
    rotate_diagonal <= rotate_next_token.k == rotate_next_token.row;
  end

  always_comb begin
    if (rotate_initial) begin
      rotate_l_re = rotate_diagonal ? L_WIDTH'(INITIAL_DIAGONAL) : '0;
      rotate_l_im = '0;
    end else begin
      rotate_l_re = rd_data_q[L_WIDTH-1:0];
      rotate_l_im = rd_data_q[24+L_WIDTH-1:24];
    end
  end

  // Angle inputs
  // The z tap is decoded from the token one stage ahead and registered, and
  // the rotators take the mode a stage ahead too, because the first angle
  // stage holds two negative-index micro-rotations and has no time left for
  // a decode. The line shifts
  // every cycle, so every tap is picked a cycle early from the place behind
  // it and registered: a tap past the bus register from the line, and the
  // bus register's own tap from the chain input that the bus register takes
  // in that cycle. The rotator's z operand then comes straight from a
  // register.
  localparam logic [Z_TAPS-1:0] Z_TAP_USED = Z_TAPS'(taps_used(ROW_Z_TAP));

  token_t            angle_next_token;
  token_t            angle_early_token;
  logic [1:0]        angle_mode_next;
  logic [1:0]        z_bus_early;
  logic [Z_TAPS-1:0] z_select_early;
  logic [Z_BITS-1:0] z_line_early;
  logic [Z_BITS-1:0] z_bus_in [2];

  assign angle_next_token = token[ANGLE_STAGE-1];
  assign angle_mode_next = rotation_mode(angle_next_token.op.kind);
  assign angle_early_token = token[ANGLE_STAGE-2];
  assign z_bus_in[0] = {eastward_in_entry[32+Z_WIDTH-1:32], eastward_in_entry[Z_WIDTH-1:0]};
  assign z_bus_in[1] = {westward_in_entry[32+Z_WIDTH-1:32], westward_in_entry[Z_WIDTH-1:0]};

  logic z_select_clk;
  logic z_tap_clk;

  qrd_clock_gate u_z_select_gate (
    .clk      (clk),
    .enable   (angle_early_token.valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(z_select_clk)
  );

  qrd_clock_gate u_z_tap_gate (
    .clk      (clk),
    .enable   (angle_next_token.valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(z_tap_clk)
  );

  always_ff @(posedge z_select_clk) begin
    for (int side = 0; side < 2; side++) begin
      z_bus_early[side] <= Z_TAP_USED[0] && (ROW_Z_TAP[angle_early_token.row] == 0) &&
                           (angle_early_token.k != angle_early_token.row) &&
                           ((ROW_IN_WEST[angle_early_token.row] != 0) == (side == 1));
    end
    for (int i = 0; i < Z_TAPS; i++) begin
      z_select_early[i] <= (i > 0) && Z_TAP_USED[i] && (ROW_Z_TAP[angle_early_token.row] == i) &&
                           (angle_early_token.k != angle_early_token.row);
    end
  end

  // The chain inputs arrive from the tile's side edges, well over a
  // millimetre from the rotators, so they join the tap pick in its last
  // gate. The line's own taps are picked into z_line_local first, a net kept
  // whole so that synthesis cannot fold the chain inputs in ahead of it: in
  // the layout of b935ed8 (p15), eastward_in_entry passed three gates
  // spread along the wire and missed its port budget by 0.916 ns at slow.
  (* keep *) logic [Z_BITS-1:0] z_line_local;

  always_comb begin
    for (int b = 0; b < Z_BITS; b++) begin
      logic [Z_TAPS-1:0] column;
      column[0] = 1'b0;
      column[1] = z_select_early[1] && z_line_next[b];
      for (int i = 2; i < Z_TAPS; i++) begin
        column[i] = z_select_early[i] && z_line[i-2][b];
      end
      z_line_local[b] = |column;
    end
  end

  always_ff @(posedge z_tap_clk) begin
    for (int b = 0; b < Z_BITS; b++) begin
      z_line_early[b] <= z_line_local[b] || (z_bus_early[0] && z_bus_in[0][b]) ||
                         (z_bus_early[1] && z_bus_in[1][b]);
    end
  end

  assign z_tap = z_line_early;

  assign angle_z_re = z_tap[Z_WIDTH-1:0];
  assign angle_z_im = z_tap[Z_BITS-1:Z_WIDTH];

  qrd_rotation_cell u_rotation (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .phase_valid_next   (rotate_next_token.valid),
    .phase_valid        (rotate_token.valid),
    .phase_mode_next    (phase_mode_next),
    .phase_l_re         (rotate_l_re),
    .phase_l_im         (rotate_l_im),
    .phase_quadrant_next(quadrant_taken_next),
    .phase_dirs_next    (phase_taken_next),
    .angle_mode_next    (angle_mode_next),
    .angle_dirs_next    (angle_taken_next),
    .angle_z_re         (angle_z_re),
    .angle_z_im         (angle_z_im),
    .out_valid          (rotated_valid),
    .out_l_re           (rotated_l_re),
    .out_l_im           (rotated_l_im),
    .out_z_re           (rotated_z_re),
    .out_z_im           (rotated_z_im)
  );

  // Projection lane. Its inputs are selected one cycle ahead and registered,
  // so that the delay-line taps stay out of the multiplier's cycle.
  token_t               lane_token;
  token_t               pick_token;
  logic [LATE_BITS-1:0] pick_late;
  logic                 lane_valid;
  logic [2:0]           lane_kind;
  logic                 lane_first;
  logic                 lane_last;
  logic [31:0]          lane_elem;
  logic [W_WIDTH-1:0]   lane_w_re;
  logic [W_WIDTH-1:0]   lane_w_im;
  logic                 lane_weight_next;
  logic [15:0]          lane_b_re_next;
  logic [15:0]          lane_b_im_next;
  logic [4:0]           lane_e;
  logic                 lane_entry_valid;
  logic [W_WIDTH-1:0]   lane_out_w_re;
  logic [W_WIDTH-1:0]   lane_out_w_im;
  logic                 lane_row_valid;
  logic [A_WIDTH-1:0]   lane_out_a_re;
  logic [A_WIDTH-1:0]   lane_out_a_im;

  assign lane_token = token[LANE_STAGE];
  assign pick_token = token[LANE_STAGE-1];
  // The tap one stage short of the row's own, or the bus register itself.
  // The tap and the own-entry test are decoded one token stage ahead, the
  // tap as a one-hot select, so that an AND-OR tree of the taps in use
  // picks the word.
  localparam logic [LATE_TAPS-1:0] LATE_TAP_USED = LATE_TAPS'(taps_used(ROW_LATE_TAP));

  token_t               pre_pick_token;
  logic [LATE_TAPS-1:0] pick_select;
  logic                 pick_west;
  logic                 pick_own;
  logic [LATE_BITS-1:0] pick_bus;

  assign pre_pick_token = token[LANE_STAGE-2];

  logic pick_clk;

  qrd_clock_gate u_pick_gate (
    .clk      (clk),
    .enable   (pre_pick_token.valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    for (int i = 0; i < LATE_TAPS; i++) begin
      pick_select[i] <= ROW_LATE_TAP[pre_pick_token.row] == i;
    end
    pick_west <= ROW_IN_WEST[pre_pick_token.row] != 0;
    pick_own <= pre_pick_token.k == pre_pick_token.row;
  end

  assign pick_bus = {in_elem_q[pick_west], in_conv_q[pick_west]};

  always_comb begin
    for (int b = 0; b < LATE_BITS; b++) begin
      logic [LATE_TAPS-1:0] column;
      column[0] = LATE_TAP_USED[0] && pick_select[0] && pick_bus[b];
      for (int i = 1; i < LATE_TAPS; i++) begin
        column[i] = LATE_TAP_USED[i] && pick_select[i] && late_line[i-1][b];
      end
      pick_late[b] = |column;
    end
  end

  logic lane_valid_next;

  assign lane_valid_next = pick_token.valid && lane_active(pick_token.op.kind, pick_token.op.last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // Every valid token takes its element here, since the chain sends the
  // elements of entries that the lane skips
  logic lane_input_clk;

  qrd_clock_gate u_lane_input_gate (
    .clk      (clk),
    .enable   (pick_token.valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(lane_input_clk)
  );

  always_ff @(posedge lane_input_clk) begin
    lane_kind <= pick_token.op.kind;
    lane_first <= pick_token.k == 5'd1;
    lane_last <= pick_own;
    lane_e <= held_e[pick_token.pos];
    if (pick_own) begin
      lane_elem <= element[pick_token.pos][pick_token.op.parity];
      lane_w_re <= '0;
      lane_w_im <= '0;
    end else begin
      lane_elem <= pick_late[LATE_BITS-1:64];
      lane_w_re <= pick_late[W_WIDTH-1:0];
      lane_w_im <= pick_late[32+W_WIDTH-1:32];
    end
  end

  // Multiplier operand: the held mantissa in pass 2, else the element. The
  // lane recodes it ahead of its own register, so it is passed unregistered.
  // The choice of source and the held mantissa's position are one-hot
  // selects decoded a token stage ahead, so that only the element read
  // shared with lane_elem sits in front of the recoding.
  logic [MAX_ROWS-1:0] operand_held_select;
  logic                operand_own_select;
  logic                operand_late_select;

  always_ff @(posedge pick_clk) begin
    lane_weight_next <= pre_pick_token.op.kind == OP_REQUEST_PASS2;
    for (int p = 0; p < MAX_ROWS; p++) begin
      operand_held_select[p] <= (pre_pick_token.op.kind == OP_REQUEST_PASS2) && (pre_pick_token.pos == 3'(p));
    end
    operand_own_select <= (pre_pick_token.op.kind != OP_REQUEST_PASS2) &&
                          (pre_pick_token.k == pre_pick_token.row);
    operand_late_select <= (pre_pick_token.op.kind != OP_REQUEST_PASS2) &&
                           (pre_pick_token.k != pre_pick_token.row);
  end

  always_comb begin
    logic [31:0] operand;
    operand = ({32{operand_late_select}} & pick_late[LATE_BITS-1:64]) |
              ({32{operand_own_select}} & element[pick_token.pos][pick_token.op.parity]);
    for (int p = 0; p < MAX_ROWS; p++) begin
      operand |= {32{operand_held_select[p]}} & {held_m_im[p], held_m_re[p]};
    end
    lane_b_re_next = operand[15:0];
    lane_b_im_next = operand[31:16];
  end

  qrd_projection_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_valid_next  (lane_valid_next),
    .in_valid       (lane_valid),
    .in_kind        (lane_kind),
    .in_first       (lane_first),
    .in_last        (lane_last),
    .in_l_re        (rotated_l_re),
    .in_l_im        (rotated_l_im),
    .in_weight_next (lane_weight_next),
    .in_b_re_next   (lane_b_re_next),
    .in_b_im_next   (lane_b_im_next),
    .in_e           (lane_e),
    .in_w_re        (lane_w_re),
    .in_w_im        (lane_w_im),
    .out_entry_valid(lane_entry_valid),
    .out_w_re       (lane_out_w_re),
    .out_w_im       (lane_out_w_im),
    .out_row_valid  (lane_row_valid),
    .out_a_re       (lane_out_a_re),
    .out_a_im       (lane_out_a_im)
  );

  // Norm16 of the row sum
  logic               norm_valid;
  logic [15:0]        norm_m_re;
  logic [15:0]        norm_m_im;
  logic [4:0]         norm_e;
  logic [N_WIDTH-1:0] norm_term;

  qrd_norm16 u_norm (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .in_valid (ev_row_sum.hit && projects(ev_row_sum.op.kind)),
    .in_v_re  (lane_out_a_re),
    .in_v_im  (lane_out_a_im),
    .out_valid(norm_valid),
    .out_m_re (norm_m_re),
    .out_m_im (norm_m_im),
    .out_e    (norm_e),
    .out_term (norm_term)
  );

  // Row sums (the carrier's next projection or the downdate's projection),
  // held mantissas and incoming running sums of each row
  for (genvar p = 0; p < MAX_ROWS; p++) begin : g_sum_row
    for (genvar c = 0; c < 2; c++) begin : g_carrier
      logic projection_clk;

      qrd_clock_gate u_projection_gate (
        .clk      (clk),
        .enable   (ev_row_sum.hit && (ev_row_sum.op.kind == OP_UPDATE) && !ev_row_sum.op.last &&
                   (ev_row_sum.pos == 3'(p)) && (carrier_of(ev_row_sum.op.slot) == 1'(c))),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .gated_clk(projection_clk)
      );

      logic [2*A_WIDTH-1:0] projection_value;

      always_ff @(posedge projection_clk) begin
        projection_value <= {lane_out_a_im, lane_out_a_re};
      end

      assign projection[p][c] = projection_value;
    end

    logic cancel_clk;

    qrd_clock_gate u_cancel_gate (
      .clk      (clk),
      .enable   (ev_row_sum.hit && (ev_row_sum.op.kind == OP_DOWNDATE_PROJECT) && (ev_row_sum.pos == 3'(p))),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(cancel_clk)
    );

    logic [2*A_WIDTH-1:0] cancel_value;

    always_ff @(posedge cancel_clk) begin
      cancel_value <= {lane_out_a_im, lane_out_a_re};
    end

    assign cancel_projection[p] = cancel_value;

    logic held_clk;

    qrd_clock_gate u_held_gate (
      .clk      (clk),
      .enable   (ev_norm.hit && (ev_norm.op.kind == OP_REQUEST_PASS1) && (ev_norm.pos == 3'(p))),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(held_clk)
    );

    logic [15:0] m_re_value;
    logic [15:0] m_im_value;
    logic [4:0]  e_value;

    always_ff @(posedge held_clk) begin
      m_re_value <= norm_m_re;
      m_im_value <= norm_m_im;
      e_value <= norm_e;
    end

    assign held_m_re[p] = m_re_value;
    assign held_m_im[p] = m_im_value;
    assign held_e[p] = e_value;

    logic running_clk;

    qrd_clock_gate u_running_gate (
      .clk      (clk),
      .enable   (ev_running_in.hit && projects(ev_running_in.op.kind) && (ev_running_in.pos == 3'(p))),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(running_clk)
    );

    logic [N_WIDTH-1:0] running_value;
    logic               flag_value;

    always_ff @(posedge running_clk) begin
      running_value <= in_field(ev_running_in.row, ROW_RUNNING_ENTRY[ev_running_in.row-1] != 0);
      flag_value <= in_flag_q[ROW_IN_WEST[ev_running_in.row] != 0];
    end

    assign running_in[p] = running_value;
    assign running_flag_in[p] = flag_value;
  end

  // Running sum: g less the check terms in a downdate, the saturating sum
  // of the check terms in request pass 1
  logic [N_WIDTH-1:0] prev_pick;
  logic               flag_pick;
  logic [N_WIDTH-1:0] running_prev;
  logic               flag_prev;
  logic [N_WIDTH-1:0] running_difference;
  logic [N_WIDTH-1:0] margin_sum;
  logic [N_WIDTH-1:0] margin_carry;
  logic [N_WIDTH-1:0] margin_difference;
  logic [N_WIDTH:0]   running_sum;
  logic [N_WIDTH-1:0] running_next;
  logic               flag_next;

  // The incoming sum is picked in the cycle before the norm event. The held
  // sum of the row is not written in that cycle, so the pick reads the same
  // value.
  always_comb begin
    if (ev_norm_next.row == 5'd1) begin
      prev_pick = (ev_norm_next.op.kind == OP_DOWNDATE_PROJECT) ? ONE_N : '0;
      flag_pick = 1'b0;
    end else begin
      prev_pick = running_in[ev_norm_next.pos];
      flag_pick = running_flag_in[ev_norm_next.pos];
    end
  end

  always_ff @(posedge clk) begin
    running_prev <= prev_pick;
    flag_prev <= flag_pick;
  end

  // With a non-negative floor, g - t is below the floor exactly when it is
  // negative or when g - t - floor is. The second is a carry-save sum of g,
  // the inverted t and 1 - floor, so both subtracts run side by side.
  localparam logic [N_WIDTH-1:0] MARGIN_CONSTANT = N_WIDTH'(1) - N_WIDTH'(DOWNDATE_FLOOR);

  assign running_difference = running_prev - norm_term;
  assign margin_sum = running_prev ^ ~norm_term ^ MARGIN_CONSTANT;
  assign margin_carry = (running_prev & ~norm_term) | (running_prev & MARGIN_CONSTANT) |
                        (~norm_term & MARGIN_CONSTANT);
  assign margin_difference = margin_sum + {margin_carry[N_WIDTH-2:0], 1'b0};
  assign running_sum = {1'b0, running_prev} + {1'b0, norm_term};

  always_comb begin
    if (ev_norm.op.kind == OP_DOWNDATE_PROJECT) begin
      running_next = running_difference;
      flag_next = flag_prev || running_difference[N_WIDTH-1] || margin_difference[N_WIDTH-1];
    end else begin
      running_next = (running_sum[N_WIDTH] || running_sum[N_WIDTH-1]) ? N_MAX : running_sum[N_WIDTH-1:0];
      flag_next = 1'b0;
    end
  end

  logic [N_WIDTH-1:0] running_out;
  logic               running_out_flag;
  logic               accepted;
  logic [N_WIDTH-1:0] norm_total;

  logic norm_load;

  assign norm_load = ev_norm.hit && (ev_norm.row == 5'(ROWS)) && (ev_norm.op.kind == OP_REQUEST_PASS1);

  logic running_out_clk;

  qrd_clock_gate u_running_out_gate (
    .clk      (clk),
    .enable   (ev_norm.hit),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(running_out_clk)
  );

  always_ff @(posedge running_out_clk) begin
    running_out <= running_next;
    running_out_flag <= flag_next;
  end

  always_ff @(posedge clk) begin
    if (ev_norm.hit && (ev_norm.row == 5'(ROWS)) && (ev_norm.op.kind == OP_DOWNDATE_PROJECT)) begin
      accepted <= !flag_next;
    end
  end

  logic norm_total_clk;

  qrd_clock_gate u_norm_total_gate (
    .clk      (clk),
    .enable   (norm_load),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(norm_total_clk)
  );

  always_ff @(posedge norm_total_clk) begin
    norm_total <= running_next;
  end

  logic [N_WIDTH-1:0] running_send;
  logic               running_send_flag;
  logic               running_direct;
  logic               gamma_direct_send;

  always_ff @(posedge clk) begin
    running_direct <= ROW_RUNNING_WAIT[ev_running_send_next.row] == 0;
    gamma_direct_send <= ROW_GAMMA_WAIT[ev_gamma_send_next.row] == 0;
  end

  assign running_send = running_direct ? running_next : running_out;
  assign running_send_flag = running_direct ? flag_next : running_out_flag;

  logic [A_WIDTH-1:0] gamma_send;

  assign gamma_send = gamma_direct_send ? vec_value : gamma_out;

  // Chain outputs
  token_t             send_token;
  logic [31:0]        elem_delay [3];
  logic [47:0]        factor_delay [4];

  assign send_token = token[SEND_STAGE];

  // Stage i of both delays holds the entry of token stage LANE_STAGE + i
  for (genvar i = 0; i < 4; i++) begin : g_delay
    logic stage_clk;

    qrd_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (token_valid[LANE_STAGE+i]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    logic [47:0] factor_value;

    if (i == 0) begin : g_input
      logic [31:0] elem_value;

      always_ff @(posedge stage_clk) begin
        elem_value <= lane_elem;
        factor_value <= {rotated_l_im, rotated_l_re};
      end

      assign elem_delay[i] = elem_value;
    end else if (i < 3) begin : g_both
      logic [31:0] elem_value;

      always_ff @(posedge stage_clk) begin
        elem_value <= elem_delay[i-1];
        factor_value <= factor_delay[i-1];
      end

      assign elem_delay[i] = elem_value;
    end else begin : g_factor
      always_ff @(posedge stage_clk) begin
        factor_value <= factor_delay[i-1];
      end
    end

    assign factor_delay[i] = factor_value;
  end

  logic        out_valid [2];
  logic        out_conv_valid [2];
  logic [2:0]  out_kind [2];
  logic [3:0]  out_slot [2];
  logic [4:0]  out_row [2];
  logic        out_flag [2];
  logic [63:0] out_conv [2];
  logic [63:0] out_entry [2];
  logic [31:0] out_elem [2];

  logic        z_send [2];
  logic        late_send [2];
  logic        running_entry_send [2];
  logic        running_conv_send [2];
  logic        gamma_entry_send [2];
  logic        gamma_conv_send [2];

  // Send decisions, taken one token stage or one event ahead
  token_t before_send_token;

  assign before_send_token = token[SEND_STAGE-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        z_send[b] <= 1'b0;
        late_send[b] <= 1'b0;
        running_entry_send[b] <= 1'b0;
        running_conv_send[b] <= 1'b0;
        gamma_entry_send[b] <= 1'b0;
        gamma_conv_send[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        z_send[b] <= pick_token.valid && (int'(pick_token.row) < ROWS) &&
                     ((ROW_OUT_WEST[pick_token.row] != 0) == (b == 1));
        late_send[b] <= before_send_token.valid && (int'(before_send_token.row) < ROWS) &&
                        ((ROW_OUT_WEST[before_send_token.row] != 0) == (b == 1));
        running_entry_send[b] <= ev_running_send_next.hit && projects(ev_running_send_next.op.kind) &&
                                 ((ROW_OUT_WEST[ev_running_send_next.row] != 0) == (b == 1)) &&
                                 (ROW_RUNNING_ENTRY[ev_running_send_next.row] != 0);
        running_conv_send[b] <= ev_running_send_next.hit && projects(ev_running_send_next.op.kind) &&
                                ((ROW_OUT_WEST[ev_running_send_next.row] != 0) == (b == 1)) &&
                                (ROW_RUNNING_ENTRY[ev_running_send_next.row] == 0);
        gamma_entry_send[b] <= ev_gamma_send_next.hit && rotates(ev_gamma_send_next.op.kind) &&
                               ((ROW_OUT_WEST[ev_gamma_send_next.row] != 0) == (b == 1)) &&
                               (ROW_GAMMA_ENTRY[ev_gamma_send_next.row] != 0);
        gamma_conv_send[b] <= ev_gamma_send_next.hit && rotates(ev_gamma_send_next.op.kind) &&
                              ((ROW_OUT_WEST[ev_gamma_send_next.row] != 0) == (b == 1)) &&
                              (ROW_GAMMA_ENTRY[ev_gamma_send_next.row] == 0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        out_valid[b] <= 1'b0;
        out_conv_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        out_valid[b] <= z_send[b] || late_send[b];
        out_conv_valid[b] <= running_conv_send[b] || gamma_conv_send[b] || gamma_entry_send[b] ||
                             running_entry_send[b];
      end
    end
  end

  // Each field of a side loads only when that side sends on it, and keeps
  // its own register so that the fields stay out of a memory
  for (genvar b = 0; b < 2; b++) begin : g_side
    logic entry_send;
    logic conv_send;
    logic any_send;

    assign entry_send = z_send[b] || running_entry_send[b] || gamma_entry_send[b];
    assign conv_send = late_send[b] || running_conv_send[b] || gamma_conv_send[b];
    assign any_send = entry_send || conv_send;

    logic entry_clk;

    qrd_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_send),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [63:0] entry_value;

    always_ff @(posedge entry_clk) begin
      if (z_send[b]) begin
        entry_value <= {32'(signed'(rotated_z_im)), 32'(signed'(rotated_z_re))};
      end else if (running_entry_send[b]) begin
        entry_value <= running_send;
      end else begin
        entry_value <= 64'(gamma_send);
      end
    end

    assign out_entry[b] = entry_value;

    logic conv_clk;

    qrd_clock_gate u_conv_gate (
      .clk      (clk),
      .enable   (conv_send),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(conv_clk)
    );

    logic [63:0] conv_value;

    always_ff @(posedge conv_clk) begin
      if (late_send[b]) begin
        conv_value <= {lane_out_w_im, lane_out_w_re};
      end else if (running_conv_send[b]) begin
        conv_value <= running_send;
      end else begin
        conv_value <= 64'(gamma_send);
      end
    end

    assign out_conv[b] = conv_value;

    logic elem_clk;

    qrd_clock_gate u_elem_gate (
      .clk      (clk),
      .enable   (late_send[b]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(elem_clk)
    );

    logic [31:0] elem_value;

    always_ff @(posedge elem_clk) begin
      elem_value <= elem_delay[2];
    end

    assign out_elem[b] = elem_value;

    always_ff @(posedge clk) begin
      if (running_entry_send[b] || running_conv_send[b]) begin
        out_flag[b] <= running_send_flag;
      end
    end

    // Beat description for observation
    logic description_clk;

    qrd_clock_gate u_description_gate (
      .clk      (clk),
      .enable   (any_send),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(description_clk)
    );

    logic [2:0] kind_value;
    logic [3:0] slot_value;
    logic [4:0] row_value;

    always_ff @(posedge description_clk) begin
      if (z_send[b]) begin
        kind_value <= lane_token.op.kind;
        slot_value <= lane_token.op.slot;
        row_value <= lane_token.row + 5'd1;
      end else if (late_send[b]) begin
        kind_value <= send_token.op.kind;
        slot_value <= send_token.op.slot;
        row_value <= send_token.row + 5'd1;
      end else if (running_entry_send[b] || running_conv_send[b]) begin
        kind_value <= ev_running_send.op.kind;
        slot_value <= ev_running_send.op.slot;
        row_value <= ev_running_send.row + 5'd1;
      end else begin
        kind_value <= ev_gamma_send.op.kind;
        slot_value <= ev_gamma_send.op.slot;
        row_value <= ev_gamma_send.row + 5'd1;
      end
    end

    assign out_kind[b] = kind_value;
    assign out_slot[b] = slot_value;
    assign out_row[b] = row_value;
  end

  assign eastward_out_valid = out_valid[0];
  assign eastward_out_conv_valid = out_conv_valid[0];
  assign eastward_out_kind = out_kind[0];
  assign eastward_out_slot = out_slot[0];
  assign eastward_out_row = out_row[0];
  assign eastward_out_flag = out_flag[0];
  assign eastward_out_conv = out_conv[0];
  assign eastward_out_entry = out_entry[0];
  assign eastward_out_elem = out_elem[0];
  assign westward_out_valid = out_valid[1];
  assign westward_out_conv_valid = out_conv_valid[1];
  assign westward_out_kind = out_kind[1];
  assign westward_out_slot = out_slot[1];
  assign westward_out_row = out_row[1];
  assign westward_out_flag = out_flag[1];
  assign westward_out_conv = out_conv[1];
  assign westward_out_entry = out_entry[1];
  assign westward_out_elem = out_elem[1];

  // Result words: norm20 of each weight sum in two stages
  localparam int RM = RESULT_MANTISSA_WIDTH;
  localparam int RE = RESULT_MAX_EXPONENT;

  function automatic logic [3:0] result_exponent(input logic signed [W_WIDTH-1:0] re,
                                                 input logic signed [W_WIDTH-1:0] im);
    logic [3:0] e;
    e = 4'(RE);
    for (int i = RE; i >= 0; i--) begin
      if (fits_result(re, i) && fits_result(im, i)) begin
        e = 4'(i);
      end
    end
    return e;
  endfunction

  function automatic logic fits_result(input logic signed [W_WIDTH-1:0] v, input int e);
    logic signed [W_WIDTH+1:0] value;
    logic signed [W_WIDTH+1:0] upper;
    logic signed [W_WIDTH+1:0] lower;
    value = (W_WIDTH + 2)'(v);
    if (e == 0) begin
      upper = (W_WIDTH + 2)'((64'sd1 <<< (RM - 1)) - 64'sd1);
      lower = (W_WIDTH + 2)'(-(64'sd1 <<< (RM - 1)));
    end else begin
      upper = (W_WIDTH + 2)'((((64'sd1 <<< RM) - 64'sd1) <<< (e - 1)) - 64'sd1);
      lower = (W_WIDTH + 2)'(-(((64'sd1 <<< RM) + 64'sd1) <<< (e - 1)));
    end
    return (value <= upper) && (value >= lower);
  endfunction

  // Round to nearest even as a shift and a round-up bit, so that the
  // saturation checks look at the shifted value beside the increment
  function automatic logic round_up(input logic [63:0] v, input logic [63:0] shifted, input int s);
    logic guard;
    logic sticky;
    guard = 1'b0;
    sticky = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (i == s - 1) begin
        guard = v[i];
      end
      if (i < s - 1) begin
        sticky = sticky | v[i];
      end
    end
    return guard && (sticky || shifted[0]);
  endfunction

  function automatic logic [RM-1:0] result_mantissa(input logic signed [W_WIDTH-1:0] v,
                                                    input logic [3:0] e);
    logic signed [W_WIDTH-1:0] shifted;
    logic                      up;
    logic [RM-1:0]             rounded;
    shifted = v >>> e;
    up = round_up(64'(v), 64'(shifted), int'(e));
    rounded = shifted[RM-1:0] + RM'(up);
    if ((shifted > W_WIDTH'((1 << (RM - 1)) - 1)) ||
        ((shifted == W_WIDTH'((1 << (RM - 1)) - 1)) && up)) begin
      return {1'b0, {(RM - 1){1'b1}}};
    end
    if (shifted < -(W_WIDTH'(1 << (RM - 1)))) begin
      return {1'b1, {(RM - 1){1'b0}}};
    end
    return rounded;
  endfunction

  logic [W_WIDTH-1:0] result_re;
  logic [W_WIDTH-1:0] result_im;
  logic [3:0]         result_e;

  logic result_clk;

  qrd_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (token_valid[SEND_STAGE]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_re <= lane_out_w_re;
    result_im <= lane_out_w_im;
    result_e <= result_exponent(lane_out_w_re, lane_out_w_im);
  end

  // Norm word of |v|^2, formed in two stages while it waits for the second
  // pass. rne(n, e) fits NM bits while n stays below (2^(NM+1) - 1) << (e - 1).
  localparam int NM = NORM_MANTISSA_WIDTH;

  function automatic logic norm_fits(input logic [N_WIDTH-1:0] n, input int e);
    if (e == 0) begin
      return n < (N_WIDTH'(1) << NM);
    end
    return {1'b0, n} < ((((N_WIDTH + 1)'(1) << (NM + 1)) - (N_WIDTH + 1)'(1)) << (e - 1));
  endfunction

  logic [3:0]                   norm_exponent;
  logic [NORM_MAX_EXPONENT:0]   norm_select;
  logic                         norm_saturated;
  logic [47:0]                  norm_result;

  // The two stages follow a new total by one and two cycles
  logic norm_formed;
  logic norm_rounded_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_formed <= 1'b0;
      norm_rounded_load <= 1'b0;
    end else begin
      norm_formed <= norm_load;
      norm_rounded_load <= norm_formed;
    end
  end

  // The exponent is also kept one-hot, so that the second stage picks its
  // window and rounding bits with an AND-OR instead of a shifter.
  logic norm_exponent_clk;

  qrd_clock_gate u_norm_exponent_gate (
    .clk      (clk),
    .enable   (norm_formed),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(norm_exponent_clk)
  );

  always_ff @(posedge norm_exponent_clk) begin
    norm_exponent <= 4'(NORM_MAX_EXPONENT);
    norm_saturated <= 1'b1;
    for (int e = NORM_MAX_EXPONENT; e >= 0; e--) begin
      if (norm_fits(norm_total, e)) begin
        norm_exponent <= 4'(e);
        norm_saturated <= 1'b0;
      end
    end
    for (int e = 0; e <= NORM_MAX_EXPONENT; e++) begin
      norm_select[e] <= norm_fits(norm_total, e) && (e == 0 || !norm_fits(norm_total, e - 1));
    end
  end

  // Round to nearest even
  logic [NM-1:0] norm_window;
  logic          norm_round;
  logic [NM-1:0] norm_rounded;

  always_comb begin
    norm_window = '0;
    norm_round = 1'b0;
    for (int e = 0; e <= NORM_MAX_EXPONENT; e++) begin
      if (norm_select[e]) begin
        norm_window = norm_window | norm_total[e +: NM];
        if (e > 0) begin
          norm_round = norm_round | (norm_total[e - 1] &&
                                     (((norm_total & ((N_WIDTH'(1) << (e - 1)) - 1)) != '0) || norm_total[e]));
        end
      end
    end
  end

  assign norm_rounded = norm_window + NM'(norm_round);

  logic norm_result_clk;

  qrd_clock_gate u_norm_result_gate (
    .clk      (clk),
    .enable   (norm_rounded_load),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(norm_result_clk)
  );

  always_ff @(posedge norm_result_clk) begin
    if (norm_saturated) begin
      norm_result <= {4'(NORM_MAX_EXPONENT), {NM{1'b1}}};
    end else begin
      norm_result <= {norm_exponent, norm_rounded};
    end
  end

  // Write port: factor entries, weight words and the norm or decision word
  token_t write_token;

  assign write_token = token[WRITE_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_wr_en <= 1'b0;
    end else begin
      factor_wr_en <= write_token.valid && rotates(write_token.op.kind);
    end
  end

  always_ff @(posedge clk) begin
    factor_wr_addr <= entry_address(write_token.op.slot, write_token.row, write_token.k);
  end

  logic write_factor;
  logic write_weight;
  logic write_decision;
  logic write_norm;

  assign write_factor = write_token.valid && rotates(write_token.op.kind);
  assign write_weight = write_token.valid && (write_token.op.kind == OP_REQUEST_PASS2) &&
                        (write_token.row == 5'(ROWS));
  assign write_decision = ev_result.hit && (ev_result.op.kind == OP_DOWNDATE_PROJECT);
  assign write_norm = ev_result.hit && (ev_result.op.kind == OP_REQUEST_PASS2);

  logic write_data_clk;

  qrd_clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (write_factor || write_weight || write_decision || write_norm),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (write_factor) begin
      factor_wr_data <= factor_delay[3];
    end else if (write_weight) begin
      factor_wr_data <= {4'b0, result_e, result_mantissa(result_im, result_e),
                         result_mantissa(result_re, result_e)};
    end else if (write_decision) begin
      factor_wr_data <= {47'b0, accepted};
    end else begin
      factor_wr_data <= norm_result;
    end
  end

  // Fields that some events and stages leave unread
  logic unused_fields;

  assign unused_fields = ^{rotated_valid, lane_entry_valid, lane_row_valid, norm_valid,
                           vec_phase_valid, vec_angle_valid, ev_phase, ev_phase_done, ev_angle_done,
                           ev_gamma_send, ev_row_sum, ev_running_send, ev_result, ev_z_in, ev_late_in,
                           gamma_field[63:32], gamma_in_field[63:32], angle_token, lane_token,
                           send_token, write_token};

endmodule
