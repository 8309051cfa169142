// Factor bank controller. It keeps the state and full window number of every
// factor slot, picks the operation that each slot of the array carries
// (the carrier's next update if it is ready, else the head request's next
// pass if it can start, else none), and tracks which factor slots still have
// bank accesses in flight or are reserved by a request between its passes.
// It also takes the downdate decision and the weight result words from the
// write port of the tile that holds row 16 at their fixed offsets.
//
// The factor memories hold four 24-bit entries in three 32-bit words, so we
// drive them ourselves from the generated bank tables and a history of the
// last issues, and ignore the tiles' addresses. Each tile's entries are cut
// out of the words it reads and packed into the words it writes, and a word
// write changes only the bytes of its own row.
module qrd_bank_controller
  import qrd_pkg::*;
  import qrd_sched_pkg::*;
#(
  parameter int COUNT_WIDTH = 8,
  parameter int FACTOR_SLOTS = 2 * SLOTS_PER_CARRIER,
  parameter int PHASE_WIDTH = $clog2(SLOT_CYCLES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  // Slot timing and the operation of the current slot
  output logic [PHASE_WIDTH-1:0]    phase,
  output logic [2:0]                issue_kind,
  output logic [3:0]                issue_slot,
  output logic                      issue_carrier,
  output logic [5:0]                issue_position,
  output logic                      issue_first,
  output logic                      issue_last,

  // Window buffer
  input  logic [COUNT_WIDTH-1:0]    written_count0,
  input  logic [COUNT_WIDTH-1:0]    written_count1,
  input  logic                      framing_error,

  // Request queue head
  input  logic                      head_valid,
  input  logic                      head_cancel,
  input  logic                      head_carrier,
  input  logic [14:0]               head_window,
  output logic                      head_pop,
  output logic                      result_start,
  output logic                      result_rejected,
  input  logic                      result_free,

  // Result port of the row-16 tile
  input  logic [47:0]               result_port,
  output logic                      capture_weight_valid,
  output logic                      capture_norm_valid,
  output logic [47:0]               capture_word,

  // Release from the register ring
  input  logic                      release_valid,
  input  logic                      release_carrier,
  input  logic [14:0]               release_window,

  // Status
  output logic [31:0]               updates0,
  output logic [31:0]               updates1,
  output logic [31:0]               rejects_word,
  output logic [31:0]               errors_word,
  output logic [17*FACTOR_SLOTS-1:0] slot_status,

  // Bank ports of the tiles, entries as {Q, I}
  input  logic [NUM_TILES-1:0]       tile_read_en,
  output logic [NUM_TILES-1:0][47:0] tile_read_data,
  input  logic [NUM_TILES-1:0]       tile_write_en,
  input  logic [NUM_TILES-1:0][47:0] tile_write_data,

  // Factor memories of each tile, words as {Q, I}
  output logic [NUM_TILES-1:0]       bank_read_en,
  output logic [NUM_TILES-1:0][7:0]  bank_read_address,
  input  logic [NUM_TILES-1:0][63:0] bank_read_data,
  output logic [NUM_TILES-1:0]       bank_write_en,
  output logic [NUM_TILES-1:0][7:0]  bank_write_address,
  output logic [NUM_TILES-1:0][31:0] bank_write_mask,
  output logic [NUM_TILES-1:0][63:0] bank_write_data
);

  localparam int SPC = SLOTS_PER_CARRIER;
  localparam int WINDOW_SLOT_WIDTH = (SPC > 1) ? $clog2(SPC) : 1;
  localparam int BUSY_WIDTH = $clog2(OP_SPAN_SLOTS + 1);
  localparam int WEIGHT_FIRST = BROADCAST_LEAD + RESULT_CYCLE;
  localparam int WEIGHT_LAST = WEIGHT_FIRST + ROWS - 1;
  localparam int NORM_AT = BROADCAST_LEAD + NORM_CYCLE;
  localparam int ACCEPT_AT = BROADCAST_LEAD + ACCEPT_CYCLE;
  localparam int TIMER_END = (NORM_AT > WEIGHT_LAST) ?
                             ((NORM_AT > ACCEPT_AT) ? NORM_AT : ACCEPT_AT) :
                             ((WEIGHT_LAST > ACCEPT_AT) ? WEIGHT_LAST : ACCEPT_AT);
  localparam int TIMER_WIDTH = $clog2(TIMER_END + 1);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_BUILDING = 2'd1;
  localparam logic [1:0] SLOT_WAITING = 2'd2;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_SECOND,
    REQUEST_DRAIN
  } request_state_t;

  // Slot timing
  logic slot_end;
  logic slot_parity;
  logic next_carrier;

  assign slot_end = (phase == PHASE_WIDTH'(SLOT_CYCLES - 1));
  assign next_carrier = ~slot_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      slot_parity <= 1'b0;
    end else if (slot_end) begin
      phase <= '0;
      slot_parity <= next_carrier;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // State
  logic [20:0]                  update_index [2];
  logic [WINDOW_SLOT_WIDTH-1:0] window_slot [2];
  logic [31:0]                  update_count [2];
  logic                         update_ready [2];
  logic [1:0]                   slot_state [FACTOR_SLOTS];
  logic [14:0]                  slot_window [FACTOR_SLOTS];
  logic [BUSY_WIDTH-1:0]        busy [FACTOR_SLOTS];
  logic                         reserved [FACTOR_SLOTS];
  logic                         last_pending [FACTOR_SLOTS];
  logic [15:0]                  reject_count;
  logic [15:0]                  floor_count;
  logic [15:0]                  overrun_count;
  logic [15:0]                  framing_count;
  request_state_t               request_state;
  logic [3:0]                   request_slot;
  logic                         request_cancel;
  logic                         decision_done;
  logic                         decision_accept;
  logic                         timer_active;
  logic                         timer_weight;
  logic [TIMER_WIDTH-1:0]       timer;

  function automatic logic [3:0] carrier_slot(input logic carrier, input logic [WINDOW_SLOT_WIDTH-1:0] index);
    return carrier ? 4'(SPC + int'(index)) : 4'(index);
  endfunction

  // Update readiness, one cycle behind the counts
  logic [3:0] own_slot [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      own_slot[c] = carrier_slot(c[0], window_slot[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ready[0] <= 1'b0;
      update_ready[1] <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic [5:0]             position;
        logic [COUNT_WIDTH-1:0] distance;
        logic                   slot_clear;
        position = update_index[c][5:0];
        distance = ((c == 0) ? written_count0 : written_count1) - update_index[c][COUNT_WIDTH-1:0];
        slot_clear = (busy[own_slot[c]] == '0) && !reserved[own_slot[c]];
        update_ready[c] <= (position == 6'd63) ||
                           ((distance >= COUNT_WIDTH'(2)) && (position != 6'd0 || slot_clear));
      end
    end
  end

  // Head request lookup: the slot that waits with its window, if any
  logic       head_found;
  logic [3:0] head_slot;

  always_comb begin
    head_found = 1'b0;
    head_slot = '0;
    for (int i = 0; i < FACTOR_SLOTS; i++) begin
      if ((i >= SPC) == head_carrier && slot_state[i] == SLOT_WAITING && slot_window[i] == head_window) begin
        head_found = 1'b1;
        head_slot = 4'(i);
      end
    end
  end

  // Decision for the next slot
  logic       issue_update;
  logic       issue_first_pass;
  logic       issue_second_pass;
  logic       reject_head;
  logic [3:0] update_slot;
  logic [5:0] update_position;

  assign update_slot = own_slot[next_carrier];
  assign update_position = update_index[next_carrier][5:0];

  always_comb begin
    issue_update = slot_end && update_ready[next_carrier];
    issue_first_pass = 1'b0;
    issue_second_pass = 1'b0;
    reject_head = 1'b0;
    if (slot_end) begin
      if (request_state == REQUEST_IDLE && head_valid) begin
        if (!head_found) begin
          reject_head = head_cancel || result_free;
        end else begin
          issue_first_pass = !issue_update && (busy[head_slot] == '0);
        end
      end else if (request_state == REQUEST_SECOND && !issue_update && busy[request_slot] == '0) begin
        issue_second_pass = request_cancel ? (decision_done && decision_accept) : result_free;
      end
    end
  end

  // Downdate decision
  logic decision_now;
  logic floor_reject;

  assign decision_now = timer_active && !timer_weight && (timer == TIMER_WIDTH'(ACCEPT_AT));
  assign floor_reject = decision_now && !result_port[0];

  assign head_pop = reject_head || issue_second_pass || floor_reject;
  assign result_start = (reject_head && !head_cancel) || (issue_second_pass && !request_cancel);
  assign result_rejected = reject_head;

  // Operation of the slot
  logic issue_clk;

  qrd_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (slot_end),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_kind <= OP_NONE;
      issue_slot <= '0;
      issue_carrier <= 1'b0;
      issue_position <= '0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_carrier <= next_carrier;
      issue_position <= update_position;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      if (issue_update) begin
        issue_kind <= OP_UPDATE;
        issue_slot <= update_slot;
        issue_first <= (update_position == 6'd0);
        issue_last <= (update_position == 6'd63);
      end else if (issue_first_pass) begin
        issue_kind <= head_cancel ? OP_DOWNDATE_PROJECT : OP_REQUEST_PASS1;
        issue_slot <= head_slot;
      end else if (issue_second_pass) begin
        issue_kind <= request_cancel ? OP_DOWNDATE_ROTATE : OP_REQUEST_PASS2;
        issue_slot <= request_slot;
      end else begin
        issue_kind <= OP_NONE;
      end
    end
  end

  // Carrier counters
  logic update_clk;

  qrd_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (issue_update),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        update_index[c] <= '0;
        window_slot[c] <= '0;
        update_count[c] <= '0;
      end
    end else begin
      update_index[next_carrier] <= update_index[next_carrier] + 1'b1;
      update_count[next_carrier] <= update_count[next_carrier] + 1'b1;
      if (update_position == 6'd63) begin
        if (window_slot[next_carrier] == WINDOW_SLOT_WIDTH'(SPC - 1)) begin
          window_slot[next_carrier] <= '0;
        end else begin
          window_slot[next_carrier] <= window_slot[next_carrier] + 1'b1;
        end
      end
    end
  end

  // Factor slots
  // Slot state moves at a slot's end, on a release, at a downdate decision
  // and when a last update's writes are done, so those four open its gate.
  logic reclaim_waiting;
  logic window_start;
  logic writes_done;
  logic state_clk;
  logic window_clk;

  assign reclaim_waiting = issue_update && (update_position == 6'd0) && (slot_state[update_slot] == SLOT_WAITING);
  assign window_start = issue_update && (update_position == 6'd0);

  always_comb begin
    writes_done = 1'b0;
    for (int i = 0; i < FACTOR_SLOTS; i++) begin
      writes_done = writes_done | (last_pending[i] && busy[i] == '0);
    end
  end

  qrd_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (slot_end | release_valid | decision_now | writes_done),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  qrd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_start),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FACTOR_SLOTS; i++) begin
        slot_window[i] <= '0;
      end
    end else begin
      slot_window[update_slot] <= update_index[next_carrier][20:6];
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FACTOR_SLOTS; i++) begin
        slot_state[i] <= SLOT_FREE;
        busy[i] <= '0;
        reserved[i] <= 1'b0;
        last_pending[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < FACTOR_SLOTS; i++) begin
        // Release that names the waiting window
        if (release_valid && (i >= SPC) == release_carrier &&
            slot_state[i] == SLOT_WAITING && slot_window[i] == release_window) begin
          slot_state[i] <= SLOT_FREE;
        end

        // Last update's writes done
        if (last_pending[i] && busy[i] == '0) begin
          slot_state[i] <= SLOT_WAITING;
          last_pending[i] <= 1'b0;
        end

        if (slot_end && busy[i] != '0) begin
          busy[i] <= busy[i] - 1'b1;
        end

        if (floor_reject && request_slot == 4'(i)) begin
          reserved[i] <= 1'b0;
        end
      end

      if (issue_update) begin
        busy[update_slot] <= BUSY_WIDTH'(OP_SPAN_SLOTS - 1);
        if (update_position == 6'd0) begin
          slot_state[update_slot] <= SLOT_BUILDING;
        end
        if (update_position == 6'd63) begin
          last_pending[update_slot] <= 1'b1;
        end
      end

      if (issue_first_pass) begin
        busy[head_slot] <= BUSY_WIDTH'(OP_SPAN_SLOTS - 1);
        reserved[head_slot] <= 1'b1;
      end

      if (issue_second_pass) begin
        busy[request_slot] <= BUSY_WIDTH'(OP_SPAN_SLOTS - 1);
        reserved[request_slot] <= 1'b0;
      end
    end
  end

  // Request sequencing, one request in the array at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      request_slot <= '0;
      request_cancel <= 1'b0;
      decision_done <= 1'b0;
      decision_accept <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (issue_first_pass) begin
            request_state <= REQUEST_SECOND;
            request_slot <= head_slot;
            request_cancel <= head_cancel;
            decision_done <= 1'b0;
            decision_accept <= 1'b0;
          end
        end
        REQUEST_SECOND: begin
          if (decision_now) begin
            decision_done <= 1'b1;
            decision_accept <= result_port[0];
          end
          if (issue_second_pass || floor_reject) begin
            request_state <= REQUEST_DRAIN;
          end
        end
        default: begin
          if (busy[request_slot] == '0 && !timer_active) begin
            request_state <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  // Result timer, counted from the cycle the operation is in the issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_active <= 1'b0;
      timer_weight <= 1'b0;
      timer <= '0;
    end else if ((issue_first_pass && head_cancel) || (issue_second_pass && !request_cancel)) begin
      timer_active <= 1'b1;
      timer_weight <= issue_second_pass;
      timer <= '0;
    end else if (timer_active) begin
      timer <= timer + 1'b1;
      if (timer == TIMER_WIDTH'(TIMER_END)) begin
        timer_active <= 1'b0;
      end
    end
  end

  // Result capture
  logic weight_now;
  logic norm_now;

  assign weight_now = timer_active && timer_weight &&
                      (timer >= TIMER_WIDTH'(WEIGHT_FIRST)) && (timer <= TIMER_WIDTH'(WEIGHT_LAST));
  assign norm_now = timer_active && timer_weight && (timer == TIMER_WIDTH'(NORM_AT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_weight_valid <= 1'b0;
      capture_norm_valid <= 1'b0;
    end else begin
      capture_weight_valid <= weight_now;
      capture_norm_valid <= norm_now;
    end
  end

  logic capture_clk;

  qrd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (weight_now | norm_now),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= result_port;
  end

  // Counters
  // Every count event falls on a slot's end, a downdate decision or a
  // framing error, and a reject is counted in the cycle after its slot's end,
  // so the gate opens on those alone.
  // A reject is registered and counted a cycle later, because the head search
  // behind reject_head leaves no time for the counter's carry. REJECTS is
  // copied to the ring domain up to 2 us late anyway.
  logic count_clk;
  logic reject_seen;

  qrd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (slot_end | decision_now | framing_error | reject_seen),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_seen <= 1'b0;
      reject_count <= '0;
      floor_count <= '0;
      overrun_count <= '0;
      framing_count <= '0;
    end else begin
      reject_seen <= reject_head;
      if (reject_seen) begin
        reject_count <= reject_count + 1'b1;
      end
      if (floor_reject) begin
        floor_count <= floor_count + 1'b1;
      end
      if (reclaim_waiting) begin
        overrun_count <= overrun_count + 1'b1;
      end
      if (framing_error) begin
        framing_count <= framing_count + 1'b1;
      end
    end
  end

  assign updates0 = update_count[0];
  assign updates1 = update_count[1];
  assign rejects_word = {floor_count, reject_count};
  assign errors_word = {framing_count, overrun_count};

  always_comb begin
    for (int i = 0; i < FACTOR_SLOTS; i++) begin
      slot_status[17*i +: 17] = {slot_state[i], slot_window[i]};
    end
  end

  // Packed factor bank

  // Issues of the last BANK_HISTORY slots, the newest in the issue register
  typedef struct packed {
    logic [3:0] slot;
    logic       reads;
    logic       writes;
  } access_t;

  access_t                issued [BANK_HISTORY];
  logic [PHASE_WIDTH-1:0] next_phase;
  logic                   history_clk;

  assign next_phase = slot_end ? '0 : phase + 1'b1;

  assign issued[0] = '{
    slot: issue_slot,
    reads: (issue_kind != OP_NONE) && !((issue_kind == OP_UPDATE) && issue_first),
    writes: (issue_kind == OP_UPDATE) || (issue_kind == OP_DOWNDATE_ROTATE)
  };

  qrd_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (slot_end),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  generate
    for (genvar a = 1; a < BANK_HISTORY; a++) begin : g_issued
      always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
          issued[a] <= '0;
        end else begin
          issued[a] <= issued[a-1];
        end
      end
    end
  endgenerate

  function automatic logic [7:0] word_address(input logic [3:0] slot, input logic [4:0] word);
    return 8'(int'(slot) * SLOT_WORDS) + 8'(word);
  endfunction

  // Bytes of the low and high word that an entry at a byte offset covers
  function automatic logic [3:0] low_bytes(input logic [1:0] offset);
    return 4'(4'b0111 << offset);
  endfunction

  function automatic logic [3:0] high_bytes(input logic [1:0] offset);
    return 4'(4'b0111 >> (3'd4 - 3'(offset)));
  endfunction

  function automatic logic [31:0] bit_mask(input logic [3:0] bytes);
    return {{8{bytes[3]}}, {8{bytes[2]}}, {8{bytes[1]}}, {8{bytes[0]}}};
  endfunction

  generate
    for (genvar t = 0; t < NUM_TILES; t++) begin : g_bank
      // Table entries, looked up a cycle ahead
      logic [11:0] read_entry;
      logic [6:0]  align_entry;
      logic [6:0]  pack_entry;
      logic [15:0] write_entry;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_entry <= '0;
          align_entry <= '0;
          pack_entry <= '0;
          write_entry <= '0;
        end else begin
          read_entry <= BANK_READ[t][next_phase];
          align_entry <= BANK_ALIGN[t][next_phase];
          pack_entry <= BANK_PACK[t][next_phase];
          write_entry <= BANK_WRITE[t][next_phase];
        end
      end

      // Word reads
      logic [3:0] read_slot;
      logic       read_go;
      logic       read_clk;

      assign read_slot = issued[read_entry[10:7]].slot;
      assign read_go = read_entry[11] && issued[read_entry[10:7]].reads;

      qrd_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_go),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (read_clk)
      );

      logic [7:0] read_address;
      logic       read_enable;

      always_ff @(posedge read_clk) begin
        read_address <= word_address(read_slot, read_entry[6:2]);
      end

      // Buffer that keeps each word as it reaches the wrapper's read data
      // register, three for none
      logic [1:0] keep [4];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_enable <= 1'b0;
          for (int i = 0; i < 4; i++) begin
            keep[i] <= 2'd3;
          end
        end else begin
          read_enable <= read_go;
          keep[0] <= read_go ? read_entry[1:0] : 2'd3;
          keep[1] <= keep[0];
          keep[2] <= keep[1];
          keep[3] <= keep[2];
        end
      end

      assign bank_read_en[t] = read_enable;
      assign bank_read_address[t] = read_address;

      // Read buffers
      logic [63:0] buffer [READ_BUFFERS];

      for (genvar b = 0; b < READ_BUFFERS; b++) begin : g_buffer
        logic buffer_clk;

        qrd_clock_gate u_buffer_gate (
          .clk       (clk),
          .enable    (keep[3] == 2'(b)),
          .scan_en   (scan_en),
          .test_mode (test_mode),
          .gated_clk (buffer_clk)
        );

        logic [63:0] word;

        always_ff @(posedge buffer_clk) begin
          word <= bank_read_data[t];
        end

        assign buffer[b] = word;
      end

      // Entry to the tile, two cycles after the tile's read enable
      logic [1:0]  read_en_delay;
      logic [63:0] low_word;
      logic [63:0] high_word;
      logic        align_clk;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_en_delay <= '0;
        end else begin
          read_en_delay <= {read_en_delay[0], tile_read_en[t]};
        end
      end

      assign low_word = (align_entry[1:0] == 2'd3) ? bank_read_data[t] : buffer[align_entry[1:0]];
      assign high_word = (align_entry[3:2] == 2'd3) ? bank_read_data[t] : buffer[align_entry[3:2]];

      qrd_clock_gate u_align_gate (
        .clk       (clk),
        .enable    (read_en_delay[1] && align_entry[6]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (align_clk)
      );

      logic [47:0] entry;

      always_ff @(posedge align_clk) begin
        for (int h = 0; h < 2; h++) begin
          logic [63:0] pair;
          pair = {high_word[32*h +: 32], low_word[32*h +: 32]};
          entry[24*h +: 24] <= pair[8*align_entry[5:4] +: 24];
        end
      end

      assign tile_read_data[t] = entry;

      // Write words, filled byte by byte as the tile's entries arrive
      logic [63:0] pending [WRITE_WORDS];
      logic [63:0] placed [2];
      logic [3:0]  pack_bytes [2];
      logic        pack_go;

      assign pack_go = tile_write_en[t] && pack_entry[6];
      assign pack_bytes[0] = low_bytes(pack_entry[5:4]);
      assign pack_bytes[1] = high_bytes(pack_entry[5:4]);

      always_comb begin
        for (int h = 0; h < 2; h++) begin
          logic [63:0] shifted;
          shifted = 64'(tile_write_data[t][24*h +: 24]) << (8 * pack_entry[5:4]);
          placed[0][32*h +: 32] = shifted[31:0];
          placed[1][32*h +: 32] = shifted[63:32];
        end
      end

      for (genvar w = 0; w < WRITE_WORDS; w++) begin : g_pending
        logic [3:0] bytes;
        logic       part;
        logic       pending_clk;

        always_comb begin
          bytes = '0;
          part = 1'b0;
          if (pack_entry[1:0] == 2'(w)) begin
            bytes = pack_bytes[0];
          end else if (pack_entry[3:2] == 2'(w)) begin
            bytes = pack_bytes[1];
            part = 1'b1;
          end
        end

        qrd_clock_gate u_pending_gate (
          .clk       (clk),
          .enable    (pack_go && (bytes != '0)),
          .scan_en   (scan_en),
          .test_mode (test_mode),
          .gated_clk (pending_clk)
        );

        logic [63:0] word;

        always_ff @(posedge pending_clk) begin
          for (int h = 0; h < 2; h++) begin
            for (int y = 0; y < 4; y++) begin
              if (bytes[y]) begin
                word[32*h + 8*y +: 8] <= placed[part][32*h + 8*y +: 8];
              end
            end
          end
        end

        assign pending[w] = word;
      end

      // Word writes, with the bytes of their own row
      logic [3:0] write_slot;
      logic       write_go;
      logic       write_clk;
      logic [3:0] write_bytes;
      logic [1:0] write_word;

      assign write_slot = issued[write_entry[14:11]].slot;
      assign write_go = write_entry[15] && issued[write_entry[14:11]].writes;

      qrd_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_go),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (write_clk)
      );

      logic       write_enable;
      logic [7:0] write_address;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable <= 1'b0;
        end else begin
          write_enable <= write_go;
        end
      end

      always_ff @(posedge write_clk) begin
        write_address <= word_address(write_slot, write_entry[10:6]);
        write_bytes <= write_entry[5:2];
        write_word <= write_entry[1:0];
      end

      assign bank_write_en[t] = write_enable;
      assign bank_write_address[t] = write_address;
      assign bank_write_mask[t] = bit_mask(write_bytes);
      assign bank_write_data[t] = pending[write_word];
    end
  endgenerate

endmodule
