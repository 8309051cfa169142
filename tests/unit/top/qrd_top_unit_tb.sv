// Directed checks of the top's own logic, with the stand-in tile. Every
// broadcast is checked against the snapshots and requests sent, the snapshot
// stream must not stall while a position is free, and results, the register
// ring and resets are checked phase by phase. The data gates must stay
// closed while the block is idle.
`timescale 1ns / 1ps

module qrd_top_unit_tb;

  import qrd_pkg::*;
  import qrd_sched_pkg::*;
  import unit_top_pkg::*;

  localparam int SPC = SLOTS_PER_CARRIER;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] snap_tdata = '0;
  logic        snap_tvalid = 1'b0;
  logic        snap_tready;
  logic        snap_tlast = 1'b0;
  logic        snap_tid = 1'b0;
  logic [31:0] sig_data = '0;
  logic        sig_valid = 1'b0;
  logic        sig_ready;
  logic [31:0] cancel_data = '0;
  logic        cancel_valid = 1'b0;
  logic        cancel_ready;
  logic [63:0] weight_tdata;
  logic        weight_tvalid;
  logic        weight_tready = 1'b1;
  logic        weight_tlast;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  qrd_top dut (.*);

  always #3.72 clk = ~clk;
  initial begin
    #11.3;
    forever #25 ring_clk = ~ring_clk;
  end

  int errors = 0;
  int cycle = 0;
  int unsigned random_state = 32'h1234_5678;
  bit random_ready = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic error(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Snapshots
  int snapshots_sent [2];
  int sending_carrier = -1;
  int sending_number;

  function automatic logic [31:0] element_value(input int carrier, input int n, input int k);
    return {16'(carrier * 5000 + n), 16'(k * 71 + n * 13 + carrier)};
  endfunction

  task automatic send_snapshot(input int carrier, input bit gaps);
    int n;
    bit ready_seen;
    @(negedge clk);
    n = snapshots_sent[carrier];
    sending_carrier = carrier;
    sending_number = n;
    for (int j = 0; j < 8; j++) begin
      snap_tdata = {element_value(carrier, n, 2 * j + 1), element_value(carrier, n, 2 * j)};
      snap_tid = carrier[0];
      snap_tlast = (j == 7);
      snap_tvalid = 1'b1;
      do begin
        ready_seen = snap_tready;
        @(negedge clk);
      end while (!ready_seen);
      snap_tvalid = 1'b0;
      if (gaps && random_next() % 4 == 0) begin
        repeat (1 + random_next() % 3) @(negedge clk);
      end
    end
    snapshots_sent[carrier]++;
    sending_carrier = -1;
  endtask

  // Requests: those expected to reach the array, in the order they will
  typedef struct {
    bit          cancel;
    logic [31:0] words [17];
  } request_t;

  request_t array_requests [$];

  function automatic request_t make_request(input bit cancel, input int carrier, input int window,
                                            input int tag);
    request_t request;
    request.cancel = cancel;
    request.words[0] = {carrier[0], 15'(window), 16'(tag)};
    for (int k = 1; k <= ROWS; k++) begin
      request.words[k] = {16'(tag * 3 + k), 16'(k * 257 + tag)};
    end
    return request;
  endfunction

  task automatic send_request(input request_t request);
    bit ready_seen;
    @(negedge clk);
    for (int k = 0; k < 17; k++) begin
      if (request.cancel) begin
        cancel_data = request.words[k];
        cancel_valid = 1'b1;
      end else begin
        sig_data = request.words[k];
        sig_valid = 1'b1;
      end
      do begin
        ready_seen = request.cancel ? cancel_ready : sig_ready;
        @(negedge clk);
      end while (!ready_seen);
      cancel_valid = 1'b0;
      sig_valid = 1'b0;
    end
  endtask

  // Both last words offered together, so that they are taken in one cycle
  task automatic send_pair(input request_t signature, input request_t cancel);
    bit sig_seen;
    bit cancel_seen;
    int sig_next;
    int cancel_next;
    sig_next = 0;
    cancel_next = 0;
    @(negedge clk);
    while (sig_next < 17 || cancel_next < 17) begin
      sig_valid = (sig_next < 16) || (sig_next == 16 && cancel_next == 16);
      cancel_valid = (cancel_next < 16) || (sig_next == 16 && cancel_next == 16);
      if (sig_next == 16 && cancel_next == 16 && !(sig_ready && cancel_ready)) begin
        sig_valid = 1'b0;
        cancel_valid = 1'b0;
      end
      sig_data = signature.words[sig_next < 17 ? sig_next : 16];
      cancel_data = cancel.words[cancel_next < 17 ? cancel_next : 16];
      sig_seen = sig_valid && sig_ready;
      cancel_seen = cancel_valid && cancel_ready;
      @(negedge clk);
      if (sig_seen) sig_next++;
      if (cancel_seen) cancel_next++;
    end
    sig_valid = 1'b0;
    cancel_valid = 1'b0;
  endtask

  // Broadcast monitor
  typedef struct {
    bit          valid;
    logic [31:0] elem0;
    bit          lane1;
    logic [31:0] elem1;
  } element_t;

  element_t elements_due [int];
  int       slots_seen = 0;
  int       last_slot_cycle = -1;
  int       updates_seen [2];
  int       read_done [2];
  int       final_row;
  int       done_due [int];
  int       done_carrier [int];
  int       done_count [int];
  logic [2:0] request_ops [$];

  initial begin
    final_row = 1;
    for (int r = 2; r <= ROWS; r++) begin
      if (BCAST_CYCLE[r] > BCAST_CYCLE[final_row]) final_row = r;
    end
  end

  for (genvar t = 1; t < NUM_TILES; t++) begin : g_compare
    always @(posedge clk) begin
      if (rst_n && (dut.g_tile[t].stage_valid !== dut.g_tile[0].stage_valid ||
                    dut.g_tile[t].stage_elem_valid !== dut.g_tile[0].stage_elem_valid ||
                    (dut.g_tile[0].stage_elem_valid && dut.g_tile[t].stage_elem0 !== dut.g_tile[0].stage_elem0))) begin
        error($sformatf("tile %0d sees another broadcast than tile 0", t));
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_slot_cycle = -1;
      slots_seen = 0;
    end else begin
      if (dut.g_tile[0].stage_valid) begin
        int carrier;
        int kind;
        kind = int'(dut.g_tile[0].stage_kind);
        carrier = slots_seen % 2;
        if (last_slot_cycle >= 0 && cycle - last_slot_cycle != SLOT_CYCLES) begin
          error($sformatf("slot of %0d cycles", cycle - last_slot_cycle));
        end
        last_slot_cycle = cycle;
        slots_seen++;
        if (kind == OP_UPDATE) begin
          int n;
          int window;
          int position;
          n = updates_seen[carrier];
          window = n / 64;
          position = n % 64;
          updates_seen[carrier]++;
          if (dut.g_tile[0].stage_first !== (position == 0) || dut.g_tile[0].stage_last !== (position == 63)) begin
            error($sformatf("update %0d of carrier %0d: first %b last %b", n, carrier,
                            dut.g_tile[0].stage_first, dut.g_tile[0].stage_last));
          end
          if (int'(dut.g_tile[0].stage_slot) != carrier * SPC + window % SPC) begin
            error($sformatf("update %0d of carrier %0d in factor slot %0d", n, carrier, dut.g_tile[0].stage_slot));
          end
          if (position != 63) begin
            if (n + 1 >= snapshots_sent[carrier] + (sending_carrier == carrier ? 1 : 0)) begin
              error($sformatf("update %0d of carrier %0d issued before snapshot %0d was sent", n, carrier, n + 1));
            end
            for (int r = 1; r <= ROWS; r++) begin
              element_t e;
              e.valid = 1'b1;
              e.elem0 = element_value(carrier, n + 1, r - 1);
              e.lane1 = (position == 0);
              e.elem1 = element_value(carrier, n, r - 1);
              elements_due[cycle + BCAST_CYCLE[r]] = e;
            end
            done_due[cycle + BCAST_CYCLE[final_row]] = 1;
            done_carrier[cycle + BCAST_CYCLE[final_row]] = carrier;
            done_count[cycle + BCAST_CYCLE[final_row]] = (position == 0) ? 2 : 1;
          end
        end else if (kind == OP_REQUEST_PASS1 || kind == OP_DOWNDATE_PROJECT) begin
          request_ops.push_back(3'(kind));
          if (array_requests.size() == 0) begin
            error("first pass with no request expected");
          end else begin
            request_t request;
            request = array_requests.pop_front();
            if (request.cancel != (kind == OP_DOWNDATE_PROJECT)) begin
              error("first pass of the wrong request kind");
            end
            if (int'(dut.g_tile[0].stage_slot) != int'(request.words[0][31]) * SPC + int'(request.words[0][30:16]) % SPC) begin
              error($sformatf("request pass on factor slot %0d", dut.g_tile[0].stage_slot));
            end
            for (int r = 1; r <= ROWS; r++) begin
              element_t e;
              e.valid = 1'b1;
              e.elem0 = request.words[r];
              e.lane1 = 1'b0;
              e.elem1 = '0;
              elements_due[cycle + BCAST_CYCLE[r]] = e;
            end
          end
        end else if (kind != OP_NONE) begin
          request_ops.push_back(3'(kind));
        end
      end
      if (elements_due.exists(cycle)) begin
        element_t e;
        e = elements_due[cycle];
        if (!dut.g_tile[0].stage_elem_valid || dut.g_tile[0].stage_elem0 !== e.elem0 ||
            (e.lane1 && dut.g_tile[0].stage_elem1 !== e.elem1)) begin
          error($sformatf("broadcast element %b %h %h, expected %h %h", dut.g_tile[0].stage_elem_valid,
                          dut.g_tile[0].stage_elem0, dut.g_tile[0].stage_elem1, e.elem0, e.elem1));
        end
        elements_due.delete(cycle);
      end else if (dut.g_tile[0].stage_elem_valid) begin
        error("broadcast element where none is due");
      end
      if (done_due.exists(cycle)) begin
        read_done[done_carrier[cycle]] += done_count[cycle];
        done_due.delete(cycle);
      end
    end
  end

  // The stream may only stall while the beat's position holds an unread
  // snapshot. The block frees a position a few cycles before the last
  // broadcast that this monitor counts, so no stall cycle is allowed here.
  bit stall_checked = 1'b0;
  int full_stalls = 0;

  always @(posedge clk) begin
    if (stall_checked && rst_n && snap_tvalid && !snap_tready) full_stalls++;
    if (stall_checked && rst_n && snap_tvalid && !snap_tready && sending_carrier >= 0 &&
        sending_number - read_done[sending_carrier] < 64) begin
      error($sformatf("stream stalled with snapshot %0d of carrier %0d free to enter", sending_number,
                      sending_carrier));
    end
  end

  // Weight stream
  logic [64:0] beats [$];
  bit          beat_held = 1'b0;
  logic [64:0] beat_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (beat_held && (!weight_tvalid || {weight_tlast, weight_tdata} !== beat_last)) begin
        error("weight beat changed while it waited");
      end
      if (weight_tvalid && weight_tready) begin
        beats.push_back({weight_tlast, weight_tdata});
      end
      beat_held = weight_tvalid && !weight_tready;
      beat_last = {weight_tlast, weight_tdata};
    end
    weight_tready <= random_ready ? (random_next() % 3 != 0) : 1'b1;
  end

  task automatic expect_result(input request_t request, input bit accepted);
    logic [64:0] expected [$];
    logic [63:0] header;
    int          timeout;
    header = {24'd0, 7'd0, !accepted, request.words[0]};
    expected.push_back({!accepted, header});
    if (accepted) begin
      logic [63:0] total;
      logic [64:0] sum;
      total = '0;
      for (int k = 0; k < ROWS; k++) begin
        logic signed [31:0] re;
        logic signed [31:0] im;
        logic [63:0] re_square;
        logic [63:0] im_square;
        re = 32'(signed'(weight_words[k][19:0])) <<< weight_words[k][43:40];
        im = 32'(signed'(weight_words[k][39:20])) <<< weight_words[k][43:40];
        expected.push_back({1'b0, im, re});
        re_square = 64'(longint'(re) * longint'(re));
        im_square = 64'(longint'(im) * longint'(im));
        sum = {1'b0, total} + {1'b0, re_square};
        total = sum[63] ? 64'h7FFF_FFFF_FFFF_FFFF : sum[63:0];
        sum = {1'b0, total} + {1'b0, im_square};
        total = sum[63] ? 64'h7FFF_FFFF_FFFF_FFFF : sum[63:0];
      end
      expected.push_back({1'b0, 64'(norm_word[43:0]) << norm_word[47:44]});
      expected.push_back({1'b1, total});
    end
    timeout = 0;
    while (beats.size() < expected.size() && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (beats.size() != expected.size()) begin
      error($sformatf("%0d weight beats, expected %0d", beats.size(), expected.size()));
    end
    for (int i = 0; i < expected.size() && i < beats.size(); i++) begin
      if (beats[i] !== expected[i]) begin
        error($sformatf("weight beat %0d: %h, expected %h", i, beats[i], expected[i]));
      end
    end
    beats.delete();
  endtask

  // Register ring
  logic [7:0] ring_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) ring_bytes.push_back(ring_out_data);
  end

  task automatic ring_access(input bit write, input int hops, input bit done, input logic [7:0] address,
                             input logic [31:0] data, output logic [47:0] frame_out);
    logic [47:0] frame;
    frame = {data, address, write, done, 6'(hops)};
    ring_bytes.delete();
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    frame_out = 'x;
    if (ring_bytes.size() != 6) begin
      error($sformatf("ring frame of %0d bytes", ring_bytes.size()));
    end else begin
      for (int i = 0; i < 6; i++) frame_out[8 * i +: 8] = ring_bytes[i];
    end
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [47:0] frame;
    ring_access(1'b0, 0, 1'b0, address, '0, frame);
    if (frame !== {expected, address, 8'h40}) begin
      error($sformatf("%s: frame %h, expected %h", what, frame, {expected, address, 8'h40}));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] frame;
    ring_access(1'b1, 0, 1'b0, address, value, frame);
    if (frame !== {value, address, 8'hC0}) begin
      error($sformatf("write to %h: frame %h", address, frame));
    end
  endtask

  task automatic wait_updates(input int count0, input int count1);
    int timeout;
    timeout = 0;
    while ((updates_seen[0] < count0 || updates_seen[1] < count1) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    // Let the last writes finish
    repeat (OP_SPAN_SLOTS * SLOT_CYCLES + 50) @(negedge clk);
  endtask

  // No snapshot is malformed in these checks
  always @(posedge clk) begin
    if (rst_n && dut.u_window_buffer.framing_error) error("framing error");
    if (rst_n && dut.u_window_buffer.take && $test$plusargs("trace"))
      $display("TRACE beat %h tid %b last %b at %0d", snap_tdata, snap_tid, snap_tlast, cycle);
  end

  // Control events in the clk domain
  int control_events = 0;

  always @(posedge clk) begin
    if (dut.u_ring_crossing.control_event) control_events++;
  end

  // Data gates: closed while the block is idle, open once data moves
  int gate_edges = 0;

  always @(posedge dut.u_window_buffer.pool_clk) gate_edges++;
  always @(posedge dut.u_window_buffer.g_bank[0].u_sram.access_clk) gate_edges++;
  always @(posedge dut.u_feeder.element_clk) gate_edges++;
  always @(posedge dut.g_tile[0].element_clk) gate_edges++;
  always @(posedge dut.u_bank_controller.window_clk) gate_edges++;
  always @(posedge dut.u_front_end.square_clk) gate_edges++;
  always @(posedge dut.u_bank_controller.g_bank[0].read_clk) gate_edges++;
  always @(posedge dut.u_bank_controller.g_bank[0].g_buffer[0].buffer_clk) gate_edges++;
  always @(posedge dut.u_bank_controller.g_bank[0].align_clk) gate_edges++;
  always @(posedge dut.u_bank_controller.g_bank[0].g_pending[0].pending_clk) gate_edges++;
  always @(posedge dut.u_bank_controller.g_bank[0].write_clk) gate_edges++;

  // Phases
  task automatic phase_ring();
    logic [47:0] frame;
    ring_read(8'h00, 32'h5152_0001 + 32'(NUM_TILES * 256), "ID");
    ring_access(1'b0, 2, 1'b0, 8'h00, 32'hDEAD_BEEF, frame);
    if (frame !== {32'hDEAD_BEEF, 8'h00, 8'h01}) error($sformatf("hop count: %h", frame));
    ring_access(1'b0, 5, 1'b1, 8'h00, 32'h1234_5678, frame);
    if (frame !== {32'h1234_5678, 8'h00, 8'h45}) error($sformatf("done frame: %h", frame));
    ring_access(1'b1, 1, 1'b0, 8'h04, 32'h0, frame);
    if (frame !== {32'h0, 8'h04, 8'h80}) error($sformatf("write for the next node: %h", frame));
    ring_read(8'h04, 32'h3, "CONTROL after a write for another node");
    ring_read(8'h0C, 32'h0, "unused address");
    ring_write(8'h00, 32'h0);
    ring_read(8'h00, 32'h5152_0001 + 32'(NUM_TILES * 256), "ID after a write");
  endtask

  task automatic phase_stream();
    stall_checked = 1'b1;
    for (int i = 0; i < 66; i++) begin
      send_snapshot(0, 1'b1);
      send_snapshot(1, 1'b0);
    end

    // Carrier 1 runs a window ahead of its updates and must wait for positions
    for (int i = 0; i < 40; i++) begin
      send_snapshot(1, 1'b0);
    end
    stall_checked = 1'b0;
    if (full_stalls == 0) error("the stream never waited for a position");
    $display("stream waited %0d cycles for positions", full_stalls);
    wait_updates(65, 105);
    if (updates_seen[0] != 65 || updates_seen[1] != 105) begin
      error($sformatf("updates %0d and %0d, expected 65 and 105", updates_seen[0], updates_seen[1]));
    end
    ring_read(8'h10, 32'd65, "UPDATES0");
    ring_read(8'h14, 32'd105, "UPDATES1");
    ring_read(8'h20, 32'h0002_0000, "SLOT 0");
    ring_read(8'h24, 32'h0001_0001, "SLOT 1");
    ring_read(8'h20 + 8'(4 * SPC), 32'h0002_0000, "first slot of carrier 1");
    ring_read(8'h24 + 8'(4 * SPC), 32'h0001_0001, "second slot of carrier 1");
  endtask

  task automatic set_weights(input bit extreme);
    for (int k = 0; k < ROWS; k++) begin
      if (extreme) begin
        weight_words[k] = {4'd12, 20'h80000, 20'h80000};
      end else begin
        weight_words[k] = {4'(random_next() % 13), 20'(random_next()), 20'(random_next())};
      end
    end
    norm_word = extreme ? {4'd15, 44'hFFF_FFFF_FFFF} : {4'(random_next() % 16), 44'(random_next())};
  endtask

  task automatic phase_requests();
    request_t signature;
    request_t cancel;
    logic [47:0] frame;

    // Accepted signature
    set_weights(1'b0);
    signature = make_request(1'b0, 0, 0, 16'h0101);
    array_requests.push_back(signature);
    send_request(signature);
    expect_result(signature, 1'b1);

    // Saturating |w|^2 under back-pressure
    random_ready = 1'b1;
    set_weights(1'b1);
    signature = make_request(1'b0, 1, 0, 16'h0202);
    array_requests.push_back(signature);
    send_request(signature);
    expect_result(signature, 1'b1);
    random_ready = 1'b0;

    // Last words in one cycle: the cancel goes first
    set_weights(1'b0);
    signature = make_request(1'b0, 0, 0, 16'h0303);
    cancel = make_request(1'b1, 0, 0, 16'h0404);
    array_requests.push_back(cancel);
    array_requests.push_back(signature);
    request_ops.delete();
    send_pair(signature, cancel);
    expect_result(signature, 1'b1);
    if (request_ops.size() != 4 || request_ops[0] != OP_DOWNDATE_PROJECT || request_ops[1] != OP_DOWNDATE_ROTATE ||
        request_ops[2] != OP_REQUEST_PASS1 || request_ops[3] != OP_REQUEST_PASS2) begin
      error($sformatf("request passes in the wrong order (%0d passes)", request_ops.size()));
    end

    // A building window is rejected with a header beat
    signature = make_request(1'b0, 0, 1, 16'h0505);
    send_request(signature);
    expect_result(signature, 1'b0);

    // A downdate that fails the floor is counted and not rotated
    reject_downdates = 1'b1;
    cancel = make_request(1'b1, 1, 0, 16'h0606);
    array_requests.push_back(cancel);
    request_ops.delete();
    send_request(cancel);
    repeat (3 * OP_SPAN_SLOTS * SLOT_CYCLES) @(negedge clk);
    reject_downdates = 1'b0;
    if (request_ops.size() != 1 || request_ops[0] != OP_DOWNDATE_PROJECT) begin
      error("rejected downdate was rotated");
    end
    ring_read(8'h18, 32'h0001_0001, "REJECTS");
    if (array_requests.size() != 0) error("requests expected in the array were not served");
  endtask

  task automatic phase_release();
    ring_write(8'h08, 32'h8000_0000);
    ring_read(8'h08, 32'h8000_0000, "RELEASE while pending");
    repeat (20) @(negedge ring_clk);
    ring_read(8'h08, 32'h0000_0000, "RELEASE once applied");
    ring_read(8'h20, 32'h0000_0000, "released SLOT 0");
    ring_read(8'h20 + 8'(4 * SPC), 32'h0002_0000, "SLOT of the other carrier");

    // Held while the clk domain is in reset, so a second write is ignored
    rst_n = 1'b0;
    ring_write(8'h08, 32'h8001_0004);
    ring_write(8'h08, 32'h8000_0001);
    ring_read(8'h08, 32'h8001_0004, "RELEASE held in clk reset");
    ring_read(8'h10, 32'h0, "UPDATES0 in clk reset");
    rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_read(8'h08, 32'h0001_0004, "RELEASE after the clk reset");
  endtask

  // A reset of one side at each clk cycle of a CONTROL transfer
  task automatic phase_resets();
    for (int offset = 0; offset < 2 * SLOT_CYCLES; offset += 3) begin
      int events_before;
      ring_write(8'h04, 32'h2);
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      #1;
      if (snap_tready || sig_ready || cancel_ready || weight_tvalid) error("ready high in clk reset");
      #249;
      events_before = control_events;
      rst_n = 1'b1;
      #3000;
      if (control_events - events_before != 1) begin
        error($sformatf("clk reset at offset %0d: %0d control transfers after it", offset, control_events - events_before));
      end
      if (!dut.u_ring_crossing.control_valid || dut.u_ring_crossing.control !== 2'b10) begin
        error($sformatf("clk reset at offset %0d: control %b", offset, dut.u_ring_crossing.control));
      end
      if (snap_tready) error("snapshots taken while CONTROL stops them");

      ring_write(8'h04, 32'h1);
      repeat (offset) @(negedge clk);
      ring_rst_n = 1'b0;
      #1;
      if (ring_out_valid) error("ring output valid in ring reset");
      #249;
      events_before = control_events;
      ring_rst_n = 1'b1;
      #3000;
      if (control_events - events_before != 1) begin
        error($sformatf("ring reset at offset %0d: %0d control transfers after it", offset, control_events - events_before));
      end
      if (dut.u_ring_crossing.control !== 2'b11) begin
        error($sformatf("ring reset at offset %0d: control %b", offset, dut.u_ring_crossing.control));
      end
      ring_read(8'h04, 32'h3, "CONTROL after the ring reset");
    end
  endtask

  // Carrier 1 through all its slots twice, after a clk reset, so that its
  // highest slot is built, requested and overwritten while slot 0 keeps a
  // window of carrier 0. The stand-in tiles check every entry they read.
  task automatic phase_slots();
    request_t signature;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    snapshots_sent = '{0, 0};
    updates_seen = '{0, 0};
    read_done = '{0, 0};
    rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    for (int i = 0; i < 64; i++) begin
      send_snapshot(0, 1'b0);
      send_snapshot(1, 1'b0);
    end
    for (int i = 64; i < 5 * 64; i++) begin
      send_snapshot(1, 1'b0);
    end
    wait_updates(64, 5 * 64);
    ring_read(8'h20, 32'h0002_0000, "SLOT 0 beside carrier 1");
    ring_read(8'h20 + 8'(4 * (2 * SPC - 1)), 32'h0002_0000 + 32'(SPC - 1), "highest SLOT");

    set_weights(1'b0);
    signature = make_request(1'b0, 1, SPC - 1, 16'h0707);
    array_requests.push_back(signature);
    send_request(signature);
    expect_result(signature, 1'b1);
    signature = make_request(1'b0, 0, 0, 16'h0808);
    array_requests.push_back(signature);
    send_request(signature);
    expect_result(signature, 1'b1);

    for (int i = 5 * 64; i < 10 * 64; i++) begin
      send_snapshot(1, 1'b0);
    end
    wait_updates(64, 10 * 64);
    ring_read(8'h20 + 8'(4 * (2 * SPC - 1)), 32'h0002_0000 + 32'(2 * SPC - 1), "highest SLOT overwritten");
    ring_read(8'h1C, 32'(SPC), "ERRORS after the overwrites");
    signature = make_request(1'b0, 1, SPC - 1, 16'h0909);
    send_request(signature);
    expect_result(signature, 1'b0);
    signature = make_request(1'b0, 1, 2 * SPC - 1, 16'h0a0a);
    array_requests.push_back(signature);
    send_request(signature);
    expect_result(signature, 1'b1);
    signature = make_request(1'b0, 0, 0, 16'h0b0b);
    array_requests.push_back(signature);
    send_request(signature);
    expect_result(signature, 1'b1);
    if (array_requests.size() != 0) error("requests expected in the array were not served");
  endtask

  initial begin
    string only;
    if (!$value$plusargs("phase=%s", only)) only = "";
    weight_words = '{default: '0};
    norm_word = '0;
    reject_downdates = 1'b0;
    tile_errors = 0;
    reads_compared = 0;
    #300;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    gate_edges = 0;
    phase_ring();
    if (gate_edges != 0) error($sformatf("%0d data gate edges while idle", gate_edges));
    $display("phase ring done, %0d errors", errors + tile_errors);
    phase_stream();
    if (gate_edges == 0) error("no data gate opened while streaming");
    $display("phase stream done, %0d errors", errors + tile_errors);
    phase_requests();
    $display("phase requests done, %0d errors", errors + tile_errors);
    phase_release();
    $display("phase release done, %0d errors", errors + tile_errors);
    phase_resets();
    $display("phase resets done, %0d errors", errors + tile_errors);
    phase_slots();
    $display("phase slots done, %0d errors", errors + tile_errors);
    $display("stand-in tiles compared %0d bank reads", reads_compared);
    if (reads_compared == 0) error("no bank read was compared");

    if (errors + tile_errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors + tile_errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
