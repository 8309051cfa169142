// Self-checking top-level testbench of qrd_top
`timescale 1ns / 1ps

module qrd_tb;

  import qrd_pkg::NUM_TILES;

  localparam int SLOT_CYCLES = qrd_sched_pkg::SLOT_CYCLES;
  localparam int WINDOW = 64;
  localparam int MAX_LINES = 1 << 18;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int SWEEP_CYCLES = 40;
  localparam int SWEEP_RUNS = 3;
  localparam int RELEASE_EDGES = 2;
  localparam real RESET_MIN_NS = 200.0;

  // Scenario codes
  localparam logic [7:0] EVENT_SNAPSHOT = 8'h01;
  localparam logic [7:0] EVENT_SIGNATURE = 8'h02;
  localparam logic [7:0] EVENT_CANCEL = 8'h03;
  localparam logic [7:0] EVENT_RING = 8'h04;
  localparam logic [7:0] EVENT_WAIT = 8'h05;
  localparam logic [7:0] EVENT_DRAIN = 8'h06;
  localparam logic [7:0] EVENT_RESET_CLK = 8'h07;
  localparam logic [7:0] EVENT_RESET_RING = 8'h08;
  localparam logic [7:0] EVENT_RESET_BOTH = 8'h09;
  localparam logic [7:0] EVENT_TEST_MODE = 8'h0A;
  localparam logic [7:0] EVENT_END = 8'hFF;
  localparam logic [7:0] EXPECT_WEIGHT = 8'h01;
  localparam logic [7:0] EXPECT_RING = 8'h02;
  localparam logic [7:0] EXPECT_RESET = 8'h07;
  localparam logic [7:0] EXPECT_END = 8'hFF;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [63:0] snap_tdata;
  logic snap_tvalid;
  logic snap_tready;
  logic snap_tlast;
  logic snap_tid;
  logic [31:0] sig_data;
  logic sig_valid;
  logic sig_ready;
  logic [31:0] cancel_data;
  logic cancel_valid;
  logic cancel_ready;
  logic [63:0] weight_tdata;
  logic weight_tvalid;
  logic weight_tready;
  logic weight_tlast;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  qrd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snap_tdata(snap_tdata),
    .snap_tvalid(snap_tvalid),
    .snap_tready(snap_tready),
    .snap_tlast(snap_tlast),
    .snap_tid(snap_tid),
    .sig_data(sig_data),
    .sig_valid(sig_valid),
    .sig_ready(sig_ready),
    .cancel_data(cancel_data),
    .cancel_valid(cancel_valid),
    .cancel_ready(cancel_ready),
    .weight_tdata(weight_tdata),
    .weight_tvalid(weight_tvalid),
    .weight_tready(weight_tready),
    .weight_tlast(weight_tlast),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string case_dir;
  int seed;
  real period_ns;
  real ring_period_ns;
  real reset_hold_ns;
  bit random_ready;
  bit snapshot_gaps;
  bit sweep_resets;
  int measure_mode;

  // Scenario
  logic [79:0] events [MAX_LINES];
  logic [79:0] expects [MAX_LINES];
  logic [64:0] weight_expected [$];
  int weight_result [$];
  int weight_position [$];
  logic [47:0] ring_expected [$];
  int weight_marker [$];
  int ring_marker [$];
  int reset_events;
  int event_index;

  // Progress
  longint cycle;
  longint clk_falls;
  longint last_progress;
  bit started;
  bit clk_started;
  bit ring_started;
  bit finished;
  bit failed;

  // Random numbers, one generator a stream so that streams stay independent
  int unsigned snap_random;
  int unsigned sig_random;
  int unsigned cancel_random;
  int unsigned ring_random;
  int unsigned ready_random;
  int unsigned reset_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Mostly back to back, sometimes a short gap, now and then a stall
  function automatic int random_gap(inout int unsigned state);
    int unsigned pick;
    pick = next_random(state) % 100;
    if (pick < 60)
      return 0;
    if (pick < 90)
      return 1 + int'(next_random(state) % 3);
    if (pick < 98)
      return 4 + int'(next_random(state) % 20);
    return 30 + int'(next_random(state) % 200);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %.1f ns, event %0d)", message, $realtime, event_index);
    failed = 1'b1;
    $finish;
  endtask

  // Clocks and cycle counts
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    clk_falls <= clk_falls + 1;

  always @(posedge clk)
    if (started && !finished && cycle - last_progress > WATCHDOG_CYCLES)
      fail({$sformatf("watchdog: no progress for %0d cycles, %0d of %0d weight beats and %0d of %0d ring frames seen, ",
                      WATCHDOG_CYCLES, weight_ptr, weight_expected.size(), ring_ptr, ring_expected.size()),
            $sformatf("%0d signatures taken, %0d results, events left for snap %0d sig %0d cancel %0d ring %0d",
                      signatures_taken, results_received, snap_queue.size() + int'(snap_busy),
                      sig_queue.size() + int'(sig_busy), cancel_queue.size() + int'(cancel_busy),
                      ring_queue.size() + int'(ring_byte >= 0))});

  // Snapshot stream
  int snap_queue [$];
  bit snap_busy;
  int snap_gap;
  int snap_beat;
  bit snap_carrier;
  int snap_count [2];
  int framing_errors;

  task automatic snapshot_beat_taken();
    if (snap_beat == 0)
      snap_carrier = snap_tid;
    if (snap_tlast != (snap_beat == 7)) begin
      framing_errors++;
      snap_beat = 0;
    end else if (snap_tlast) begin
      snap_count[snap_carrier]++;
      snap_beat = 0;
      snapshot_completed();
    end else begin
      snap_beat++;
    end
  endtask

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      snap_tvalid <= clk_started && next_random(snap_random) % 2 == 1;
      snap_tdata <= {next_random(snap_random), next_random(snap_random)};
      snap_tlast <= next_random(snap_random) % 2 == 1;
      snap_tid <= next_random(snap_random) % 2 == 1;
      snap_busy = 1'b0;
      snap_gap = 0;
      snap_beat = 0;
    end else begin
      if (snap_tvalid && snap_tready) begin
        snapshot_beat_taken();
        last_progress = cycle;
        snap_busy = 1'b0;
        snap_tvalid <= 1'b0;
        snap_gap = snapshot_gaps ? random_gap(snap_random) : 0;
      end
      if (!snap_busy) begin
        snap_tvalid <= 1'b0;
        snap_tdata <= {next_random(snap_random), next_random(snap_random)};
        snap_tlast <= next_random(snap_random) % 2 == 1;
        if (snap_beat == 0)
          snap_tid <= next_random(snap_random) % 2 == 1;
        if (snap_gap > 0) begin
          snap_gap--;
        end else if (snap_queue.size() != 0) begin
          index = snap_queue.pop_front();
          if (index < 0) begin
            snap_tlast <= 1'b0;
          end else begin
            snap_tdata <= events[index][63:0];
            snap_tid <= events[index][64];
            snap_tlast <= events[index][65];
          end
          snap_tvalid <= 1'b1;
          snap_busy = 1'b1;
        end
      end
    end
  end

  // Signature and cancel streams
  int sig_queue [$];
  bit sig_busy;
  bit sig_busy_last;
  int sig_gap;
  int signatures_taken;
  int cancel_queue [$];
  bit cancel_busy;
  int cancel_gap;

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      sig_valid <= clk_started && next_random(sig_random) % 2 == 1;
      sig_data <= next_random(sig_random);
      sig_busy = 1'b0;
      sig_gap = 0;
    end else begin
      if (sig_valid && sig_ready) begin
        if (sig_busy_last)
          signatures_taken++;
        last_progress = cycle;
        sig_busy = 1'b0;
        sig_valid <= 1'b0;
        sig_gap = random_gap(sig_random);
      end
      if (!sig_busy) begin
        sig_valid <= 1'b0;
        sig_data <= next_random(sig_random);
        if (sig_gap > 0) begin
          sig_gap--;
        end else if (sig_queue.size() != 0) begin
          index = sig_queue.pop_front();
          if (index >= 0)
            sig_data <= events[index][31:0];
          sig_busy_last = index >= 0 && events[index][64];
          sig_valid <= 1'b1;
          sig_busy = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      cancel_valid <= clk_started && next_random(cancel_random) % 2 == 1;
      cancel_data <= next_random(cancel_random);
      cancel_busy = 1'b0;
      cancel_gap = 0;
    end else begin
      if (cancel_valid && cancel_ready) begin
        last_progress = cycle;
        cancel_busy = 1'b0;
        cancel_valid <= 1'b0;
        cancel_gap = random_gap(cancel_random);
      end
      if (!cancel_busy) begin
        cancel_valid <= 1'b0;
        cancel_data <= next_random(cancel_random);
        if (cancel_gap > 0) begin
          cancel_gap--;
        end else if (cancel_queue.size() != 0) begin
          index = cancel_queue.pop_front();
          if (index >= 0)
            cancel_data <= events[index][31:0];
          cancel_valid <= 1'b1;
          cancel_busy = 1'b1;
        end
      end
    end
  end

  // Register ring driver. In test mode clk clocks the ring domain and ring_clk
  // is held low.
  logic ring_side_clk;
  bit ring_clk_idle;

  assign ring_side_clk = test_mode ? clk : ring_clk;

  function automatic real ring_side_period();
    return test_mode ? period_ns : ring_period_ns;
  endfunction

  int ring_queue [$];
  int ring_byte;
  int ring_length;
  bit ring_dropped;
  int ring_gap;
  int ring_junk;
  int ring_boundary;
  real ring_release_at;
  real ring_edge_at;
  logic [8:0] ring_arrival;
  logic [47:0] ring_frame;
  int ring_frames_sent;
  longint ring_frame_end;
  event ring_frame_done;

  // Last edges of a ring reset alone
  localparam int BOUNDARY_RANDOM = 0;
  localparam int BOUNDARY_HEADER = 1;
  localparam int BOUNDARY_WRITE = 2;
  localparam int BOUNDARY_FIRST = 3;
  localparam logic [47:0] BOUNDARY_FRAME = 48'h0000_0000_0480;

  task automatic start_ring_frame();
    ring_frame = events[ring_queue.pop_front()][47:0];
    ring_length = 6;
    ring_dropped = 1'b0;
    ring_in_data <= ring_frame[7:0];
    ring_in_valid <= 1'b1;
    ring_byte = 1;
  endtask

  always @(posedge ring_side_clk) begin
    real period;
    int lead;
    period = ring_side_period();
    ring_edge_at = $realtime;
    ring_arrival = {ring_in_valid, ring_in_data};
    ring_in_data <= 8'(next_random(ring_random));
    if (ring_byte == ring_length) begin
      ring_in_valid <= 1'b0;
      ring_byte = -1;
      if (ring_dropped) begin
        ring_gap = 0;
      end else begin
        ring_frames_sent++;
        ring_frame_end = clk_falls;
        ring_gap = int'(next_random(ring_random) % 4);
        -> ring_frame_done;
      end
      last_progress = cycle;
    end else if (ring_byte >= 0) begin
      ring_in_data <= ring_frame[8 * ring_byte +: 8];
      ring_byte++;
    end else if (!ring_rst_n) begin
      ring_gap = 0;
      ring_in_valid <= 1'b0;

      // Bytes offered during the reset must be dropped, up to one that
      // arrives at the last edge before the release. None arrives at the
      // instant of the release, where the order of the two is a race. The
      // port idles three cycles before a header or write at the last edge,
      // and one before a frame at the first edge after it.
      case (ring_boundary)
        BOUNDARY_HEADER, BOUNDARY_WRITE: lead = 5;
        BOUNDARY_FIRST: lead = 2;
        default: lead = 1;
      endcase
      if ((ring_boundary == BOUNDARY_HEADER || ring_boundary == BOUNDARY_WRITE)
          && $realtime + period < ring_release_at && $realtime + 2.0 * period > ring_release_at) begin
        ring_frame = BOUNDARY_FRAME;
        ring_length = (ring_boundary == BOUNDARY_HEADER) ? 1 : 6;
        ring_dropped = 1'b1;
        ring_in_data <= ring_frame[7:0];
        ring_in_valid <= 1'b1;
        ring_byte = 1;
      end else if (ring_boundary == BOUNDARY_FIRST && $realtime + period > ring_release_at
                   && ring_queue.size() != 0) begin
        start_ring_frame();
      end else if (ring_started && ring_junk < 6 && $realtime + lead * period + 0.001 < ring_release_at
                   && next_random(ring_random) % 4 != 0) begin
        ring_in_valid <= 1'b1;
        ring_junk++;
      end else begin
        ring_junk = 0;
      end
    end else if (ring_gap > 0) begin
      ring_gap--;
    end else if (ring_queue.size() != 0) begin
      start_ring_frame();
    end
  end

  // Weight results
  int weight_ptr;
  int weight_limit;
  int results_received;
  bit weight_hold;
  logic [64:0] weight_held;
  int ready_duty;
  int ready_left;

  always @(posedge clk) begin
    logic [64:0] beat;
    if (rst_n && clk_started) begin
      beat = {weight_tlast, weight_tdata};
      if (weight_hold && !(weight_tvalid && beat == weight_held))
        fail($sformatf("weight stream: beat %0d changed or dropped before it was taken (held %h, now valid %b data %h)",
                       weight_ptr, weight_held, weight_tvalid, beat));
      if (weight_tvalid && weight_tready) begin
        last_progress = cycle;
        if (weight_ptr >= weight_limit)
          fail($sformatf("unexpected weight beat %0d: %h last %b", weight_ptr, weight_tdata, weight_tlast));
        else if (beat != weight_expected[weight_ptr])
          fail($sformatf("weight beat %0d (result %0d, beat %0d): expected %h last %b, got %h last %b",
                         weight_ptr, weight_result[weight_ptr], weight_position[weight_ptr],
                         weight_expected[weight_ptr][63:0], weight_expected[weight_ptr][64],
                         weight_tdata, weight_tlast));
        weight_ptr++;
        if (weight_tlast)
          results_received++;
      end
      weight_hold = weight_tvalid && !weight_tready;
      weight_held = beat;
    end else begin
      weight_hold = 1'b0;
    end

    // Back-pressure changes its duty now and then
    if (random_ready) begin
      if (ready_left == 0) begin
        ready_left = 1 + int'(next_random(ready_random) % 300);
        case (next_random(ready_random) % 5)
          0: ready_duty = 100;
          1: ready_duty = 70;
          2: ready_duty = 30;
          3: ready_duty = 5;
          default: ready_duty = 0;
        endcase
      end
      ready_left--;
      weight_tready <= (next_random(ready_random) % 100) < ready_duty;
    end else begin
      weight_tready <= 1'b1;
    end
  end

  // Register ring monitor
  int ring_ptr;
  int ring_limit;
  int ring_frames_seen;
  int ring_out_count;
  logic [47:0] ring_out_frame;

  always @(posedge ring_side_clk) begin
    if (!ring_rst_n) begin
      if (ring_started && ring_out_valid)
        fail("ring_out_valid high during the ring reset");
      ring_out_count = 0;
    end else if (!ring_started) begin
      ring_out_count = 0;
    end else if (ring_out_valid) begin
      if (ring_out_count == 6)
        fail("ring frame longer than six bytes");
      ring_out_frame[8 * ring_out_count +: 8] = ring_out_data;
      ring_out_count++;
      last_progress = cycle;
    end else if (ring_out_count != 0) begin
      if (ring_out_count != 6)
        fail($sformatf("ring frame %0d cut short after %0d bytes", ring_ptr, ring_out_count));
      else if (ring_ptr >= ring_limit)
        fail($sformatf("unexpected ring frame %0d: %h", ring_ptr, ring_out_frame));
      else if (ring_out_frame != ring_expected[ring_ptr])
        fail($sformatf("ring frame %0d: expected %h, got %h", ring_ptr, ring_expected[ring_ptr], ring_out_frame));
      ring_ptr++;
      ring_frames_seen++;
      ring_out_count = 0;
    end
  end

  // No port takes a transfer while the logic behind it is in reset. The clk
  // domain leaves reset through a two-stage synchronizer, so its readies and
  // weight_tvalid must also stay low at the first two rising edges after
  // rst_n rises (test mode bypasses the synchronizer).
  int release_edges;

  function automatic bit clk_port_open();
    return snap_tready || sig_ready || cancel_ready || weight_tvalid;
  endfunction

  function automatic string clk_port_state();
    return $sformatf("snap_tready %b sig_ready %b cancel_ready %b weight_tvalid %b",
                     snap_tready, sig_ready, cancel_ready, weight_tvalid);
  endfunction

  always @(posedge clk) begin
    if (clk_started && !rst_n && clk_port_open())
      fail({"in clk reset: ", clk_port_state()});
    if (clk_started && rst_n && !test_mode && release_edges < RELEASE_EDGES && clk_port_open())
      fail($sformatf("at rising edge %0d after the release of rst_n: %s", release_edges + 1, clk_port_state()));
    if (release_edges < RELEASE_EDGES)
      release_edges++;
    if (clk_started && rst_n && $isunknown({snap_tready, sig_ready, cancel_ready, weight_tvalid}))
      fail("unknown ready or valid out of clk reset");
    if (clk_started && rst_n && weight_tvalid && $isunknown({weight_tlast, weight_tdata}))
      fail("unknown weight beat");
  end

  always @(posedge ring_side_clk) begin
    if (ring_started && ring_rst_n && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid out of ring reset");
    if (ring_started && ring_rst_n && ring_out_valid && $isunknown(ring_out_data))
      fail("unknown ring_out_data");
  end

  // Assertion and release of the resets, with the port checks at both ends
  task automatic assert_resets(input bit clk_part, input bit ring_part, input real hold);
    if (clk_part) begin
      rst_n = 1'b0;
      clk_started = 1'b1;

      // A transfer cut by the reset is over, also with clk held
      snap_busy = 1'b0;
      snap_gap = 0;
      snap_beat = 0;
      sig_busy = 1'b0;
      sig_gap = 0;
      cancel_busy = 1'b0;
      cancel_gap = 0;
    end
    if (ring_part) begin
      ring_rst_n = 1'b0;
      ring_started = 1'b1;
      ring_release_at = $realtime + hold;
      ring_junk = 0;
    end
    started = 1'b1;
    #1;
    if (clk_part && clk_port_open())
      fail({"1 ns after rst_n fell: ", clk_port_state()});
    if (ring_part && ring_out_valid)
      fail("ring_out_valid still high 1 ns after ring_rst_n fell");
  endtask

  task automatic release_resets(input bit clk_part, input bit ring_part);
    if (clk_part && clk_port_open())
      fail({"at the release of rst_n: ", clk_port_state()});
    if (ring_part && ring_out_valid)
      fail("ring_out_valid high at the release of ring_rst_n");
    if (clk_part) begin
      rst_n = 1'b1;
      release_edges = 0;
    end
    if (ring_part)
      ring_rst_n = 1'b1;
  endtask

  // Throughput: the steady state starts when the snapshot stream stalls with
  // every carrier's window buffer filled, and lasts while beats are offered
  // back to back.
  bit measuring;
  int measure_count;
  longint measure_first;
  longint measure_last;
  longint measure_before_last;
  int best_count;
  longint best_first;
  longint best_last;

  task automatic snapshot_completed();
    if (!measuring)
      return;
    if (measure_count < 0) begin
      measure_first = cycle;
      measure_last = cycle;
      measure_before_last = cycle;
      measure_count = 0;
    end else begin
      measure_before_last = measure_last;
      measure_last = cycle;
      measure_count++;
    end
  endtask

  // Intervals are taken in whole carrier rounds, so an even count
  task automatic measure_close();
    int count;
    longint last;
    count = measure_count;
    last = measure_last;
    if (count % 2 == 1) begin
      count--;
      last = measure_before_last;
    end
    if (measuring && count > best_count) begin
      best_count = count;
      best_first = measure_first;
      best_last = last;
    end
    measuring = 1'b0;
  endtask

  always @(posedge clk) begin
    bit filled;
    if (measure_mode != 0 && rst_n && started) begin
      if (measure_mode == 1)
        filled = snap_count[0] >= WINDOW && snap_count[1] >= WINDOW;
      else
        filled = (snap_count[0] >= WINDOW || snap_count[1] >= WINDOW)
                 && (snap_count[0] >= WINDOW || snap_count[0] == 0)
                 && (snap_count[1] >= WINDOW || snap_count[1] == 0);
      if (measuring && !snap_tvalid)
        measure_close();
      else if (!measuring && filled && snap_tvalid && !snap_tready) begin
        measuring = 1'b1;
        measure_count = -1;
      end
    end
  end

  // Scenario files
  task automatic load_scenario();
    string events_path;
    string expects_path;
    int file;
    int result;
    int position;
    logic [7:0] code;

    events_path = {case_dir, "/", test_name, ".events.hex"};
    expects_path = {case_dir, "/", test_name, ".expect.hex"};
    foreach (events[i]) begin
      events[i] = '0;
      expects[i] = '0;
    end
    file = $fopen(events_path, "r");
    if (file == 0) begin
      fail({"cannot open ", events_path});
      return;
    end
    $fclose(file);
    file = $fopen(expects_path, "r");
    if (file == 0) begin
      fail({"cannot open ", expects_path});
      return;
    end
    $fclose(file);
    $readmemh(events_path, events);
    $readmemh(expects_path, expects);

    reset_events = 0;
    result = 0;
    position = 0;
    for (int i = 0; ; i++) begin
      if (i == MAX_LINES) begin
        fail({events_path, " has no end line"});
        return;
      end
      code = events[i][79:72];
      if (code == EVENT_END)
        break;
      if (code == EVENT_RESET_CLK || code == EVENT_RESET_RING || code == EVENT_RESET_BOTH)
        reset_events++;
      else if (code == 8'h00 || code > EVENT_TEST_MODE) begin
        fail($sformatf("%s word %0d: unknown code %h", events_path, i, code));
        return;
      end
    end

    for (int i = 0; ; i++) begin
      if (i == MAX_LINES) begin
        fail({expects_path, " has no end line"});
        return;
      end
      code = expects[i][79:72];
      if (code == EXPECT_END)
        break;
      case (code)
        EXPECT_WEIGHT: begin
          weight_expected.push_back({expects[i][64], expects[i][63:0]});
          weight_result.push_back(result);
          weight_position.push_back(position);
          position++;
          if (expects[i][64]) begin
            result++;
            position = 0;
          end
        end
        EXPECT_RING: ring_expected.push_back(expects[i][47:0]);
        EXPECT_RESET: begin
          weight_marker.push_back(weight_expected.size());
          ring_marker.push_back(ring_expected.size());
        end
        default: begin
          fail($sformatf("%s word %0d: unknown code %h", expects_path, i, code));
          return;
        end
      endcase
    end
    if (weight_marker.size() != reset_events) begin
      fail($sformatf("%0d resets in the events but %0d in the expected results", reset_events, weight_marker.size()));
      return;
    end

    weight_limit = (reset_events > 0) ? weight_marker[0] : weight_expected.size();
    ring_limit = (reset_events > 0) ? ring_marker[0] : ring_expected.size();
  endtask

  // Barriers
  task automatic wait_offered();
    while (snap_queue.size() != 0 || sig_queue.size() != 0 || cancel_queue.size() != 0 || ring_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_taken();
    wait_offered();
    while (snap_busy || sig_busy || cancel_busy || ring_byte >= 0)
      @(posedge clk);
  endtask

  task automatic wait_returned();
    wait_taken();
    while (ring_frames_seen != ring_frames_sent || ring_out_count != 0)
      @(posedge clk);
  endtask

  task automatic run_cycles(input longint count);
    for (longint i = 0; i < count; i++) begin
      @(posedge clk);
      last_progress = cycle;
    end
  endtask

  task automatic drain(input longint count);
    wait_returned();
    while (results_received < signatures_taken)
      @(posedge clk);
    run_cycles(count);
  endtask

  // Resets
  int sweep_index [3];
  int late_resets;
  int clk_resets;
  int held_resets;
  bit clk_held;
  int ring_alone_resets [2];
  int boundary_count [2][4];

  // Early, middle and late in a ring-side cycle, clear of both clock edges
  function automatic real release_fraction(input int index);
    case (index % 3)
      0: return 0.15;
      1: return 0.45;
      default: return 0.85;
    endcase
  endfunction

  // Hold of at least hold that ends the given fraction of a cycle after a
  // ring-side rising edge
  function automatic real aligned_hold(input real hold, input real fraction);
    real release_at;
    release_at = ring_edge_at + fraction * ring_side_period();
    while (release_at < $realtime + hold)
      release_at += ring_side_period();
    return release_at - $realtime;
  endfunction

  task automatic apply_reset(input logic [7:0] code, input int number, output bit next_offered);
    bit clk_part;
    bit ring_part;
    real hold;
    int mode;
    int kind;
    int phase;
    longint offset;
    int delay;
    longint reference;

    clk_part = code == EVENT_RESET_CLK || code == EVENT_RESET_BOTH;
    ring_part = code == EVENT_RESET_RING || code == EVENT_RESET_BOTH;
    hold = reset_hold_ns;
    next_offered = 1'b0;
    ring_boundary = BOUNDARY_RANDOM;
    wait_offered();
    while (snap_busy || sig_busy || cancel_busy)
      @(posedge clk);

    // Sweep: the resets of a kind fall at clk cycles spread over the transfer
    // that the ring frame before them starts between the clocks. The runs
    // with seeds 1 to SWEEP_RUNS interleave, so that together they take
    // every cycle from the node's last byte to the acknowledge's return.
    if (sweep_resets) begin
      if (ring_byte >= 0)
        @(ring_frame_done);
      reference = ring_frame_end;
      kind = int'(code) - int'(EVENT_RESET_CLK);
      phase = (sweep_index[kind] * SWEEP_RUNS + seed) % SWEEP_CYCLES;
      offset = longint'(phase);
      sweep_index[kind]++;
      do
        @(negedge clk);
      while (clk_falls < reference + offset);
      if (clk_falls > reference + offset) begin
        late_resets++;
        $display("qrd_tb %s: reset %0d (kind %0d, offset %0d) came %0d cycles late", test_name, number, kind,
                 offset, clk_falls - reference - offset);
      end
    end else begin
      wait_taken();

      // Cut transfers: a clk reset meets a snapshot and two requests that
      // have started on their ports and never finish
      if (clk_part && !test_mode) begin
        repeat (1 + int'(next_random(reset_random) % 7))
          snap_queue.push_back(-1);
        repeat (1 + int'(next_random(reset_random) % 16))
          sig_queue.push_back(-1);
        repeat (1 + int'(next_random(reset_random) % 16))
          cancel_queue.push_back(-1);
      end

      if (clk_part)
        delay = int'(next_random(reset_random) % 400);
      else
        delay = int'(next_random(reset_random) % 60);
      hold = hold + real'(next_random(reset_random) % 200);
      repeat (delay + 1)
        @(negedge clk);
    end

    // Hold clk low through every other unswept clk reset, from the first.
    // rst_n is asserted asynchronously, so the block must reach its reset
    // state with no clock edge that could flush the operations in flight.
    if (clk_part && !sweep_resets && !test_mode) begin
      clk_held = clk_resets % 2 == 0;
      held_resets += int'(clk_held);
      clk_resets++;
    end

    // An unswept ring reset alone ends early, middle or late in a ring-side
    // cycle. Its last edge carries random bytes, a write header alone or the
    // start of a write of 0 to CONTROL, or else the next frame arrives at the
    // first edge after the release. Twelve such resets in a mode take each
    // pair of case and point once.
    if (code == EVENT_RESET_RING && !sweep_resets) begin
      mode = int'(test_mode);
      ring_boundary = ring_alone_resets[mode] % 4;
      hold = aligned_hold(hold, release_fraction(ring_alone_resets[mode]));
      boundary_count[mode][ring_boundary]++;
      ring_alone_resets[mode]++;
    end

    assert_resets(clk_part, ring_part, hold);
    if (clk_part) begin
      snap_queue.delete();
      sig_queue.delete();
      cancel_queue.delete();
      signatures_taken = 0;
      results_received = 0;
      snap_count[0] = 0;
      snap_count[1] = 0;
      weight_ptr = weight_marker[number];
      weight_hold = 1'b0;
      measure_close();
    end
    if (ring_part) begin
      ring_queue.delete();
      ring_ptr = ring_marker[number];
      ring_frames_seen = ring_frames_sent;
      ring_out_count = 0;
    end
    if (ring_boundary == BOUNDARY_FIRST && events[event_index + 1][79:72] == EVENT_RING) begin
      ring_queue.push_back(event_index + 1);
      next_offered = 1'b1;
    end
    weight_limit = (number + 1 < reset_events) ? weight_marker[number + 1] : weight_expected.size();
    ring_limit = (number + 1 < reset_events) ? ring_marker[number + 1] : ring_expected.size();

    #(hold - 1.0);
    release_resets(clk_part, ring_part);

    // The case must have reached the port
    if ((ring_boundary == BOUNDARY_HEADER || ring_boundary == BOUNDARY_WRITE) && ring_arrival != 9'h180)
      fail($sformatf("bench: ring_in carried %h at the last edge of the ring reset, not the header", ring_arrival));
    if (ring_boundary == BOUNDARY_FIRST && ring_arrival[8])
      fail("bench: ring_in_valid high at the last edge of the ring reset before the next frame");
    if (next_offered) begin
      @(posedge ring_side_clk);
      if ({ring_in_valid, ring_in_data} != {1'b1, ring_frame[7:0]})
        fail("bench: the next frame did not arrive at the first edge after the ring reset");
    end
    if (clk_held) begin
      #(period_ns);
      clk_held = 1'b0;
    end
    last_progress = cycle;
  endtask

  // Test mode
  task automatic set_test_mode(input bit level);
    wait_returned();
    if (level) begin
      ring_clk_idle = 1'b1;
      wait (!ring_clk);
      @(negedge clk);
      test_mode = 1'b1;
    end else begin
      @(negedge clk);
      test_mode = 1'b0;
      ring_clk_idle = 1'b0;
    end
    last_progress = cycle;
  endtask

  // Scenario player
  task automatic play();
    logic [79:0] line;
    int resets;
    bit next_offered;
    resets = 0;
    for (event_index = 0; ; event_index++) begin
      line = events[event_index];
      case (line[79:72])
        EVENT_SNAPSHOT: snap_queue.push_back(event_index);
        EVENT_SIGNATURE: sig_queue.push_back(event_index);
        EVENT_CANCEL: cancel_queue.push_back(event_index);
        EVENT_RING: begin
          wait_offered();
          ring_queue.push_back(event_index);
        end
        EVENT_WAIT: begin
          wait_returned();
          run_cycles(longint'(line[63:0]));
        end
        EVENT_DRAIN: drain(longint'(line[63:0]));
        EVENT_RESET_CLK, EVENT_RESET_RING, EVENT_RESET_BOTH: begin
          apply_reset(line[79:72], resets, next_offered);
          resets++;
          if (next_offered)
            event_index++;
        end
        EVENT_TEST_MODE: set_test_mode(line[0]);
        default: break;
      endcase
    end
  endtask

  task automatic finish_scenario();
    real mean;
    string mode_names [2];
    mode_names = '{"functional mode", "test mode"};
    drain(0);
    for (int i = 0; i < 5000 && (weight_ptr < weight_expected.size() || ring_ptr < ring_expected.size()); i++)
      @(posedge clk);
    if (weight_ptr < weight_expected.size())
      fail($sformatf("weight beat %0d (result %0d, beat %0d) and %0d more never arrived", weight_ptr,
                     weight_result[weight_ptr], weight_position[weight_ptr], weight_expected.size() - weight_ptr - 1));
    if (ring_ptr < ring_expected.size())
      fail($sformatf("ring frame %0d and %0d more never arrived", ring_ptr, ring_expected.size() - ring_ptr - 1));
    run_cycles(200);
    repeat (4)
      @(posedge ring_side_clk);

    $display("qrd_tb %s: %0d weight beats, %0d results and %0d ring frames matched, %0d resets",
             test_name, weight_ptr, results_received, ring_ptr, reset_events);
    if (framing_errors != 0)
      $display("qrd_tb %s: %0d snapshot framing errors offered", test_name, framing_errors);
    if (held_resets != 0)
      $display("qrd_tb %s: clk held low through %0d of %0d clk resets", test_name, held_resets, clk_resets);
    foreach (ring_alone_resets[mode])
      if (ring_alone_resets[mode] != 0)
        $display("qrd_tb %s: %0d ring resets alone in %s, ending on random bytes %0d, %s %0d, %s %0d, %s %0d",
                 test_name, ring_alone_resets[mode], mode_names[mode], boundary_count[mode][0],
                 "a header", boundary_count[mode][1], "a write", boundary_count[mode][2],
                 "the next frame", boundary_count[mode][3]);
    if (sweep_resets)
      $display("qrd_tb %s: %0d resets swept, %0d came later than their offset", test_name,
               sweep_index[0] + sweep_index[1] + sweep_index[2], late_resets);

    if (measure_mode != 0) begin
      measure_close();
      if (best_count == 0)
        fail("no steady state to measure: the snapshot stream never stalled on a full window buffer");
      mean = real'(best_last - best_first) / real'(best_count);
      $display("qrd_tb %s: %0d updates in the steady state, one every %.2f cycles (C = %0d)",
               test_name, best_count, mean, SLOT_CYCLES);
      if (measure_mode == 1) begin
        if (best_count < 150)
          fail($sformatf("steady state of only %0d updates, 150 needed", best_count));
        $display("FIGURE cycles_per_update %.2f", mean);
        $display("FIGURE tiles %0d", NUM_TILES);
      end else if (best_count < 32) begin
        fail($sformatf("steady state of only %0d updates, 32 needed", best_count));
      end else if (mean < 2.0 * SLOT_CYCLES - 0.25 || mean > 2.0 * SLOT_CYCLES + 0.25) begin
        fail($sformatf("one carrier alone: one update every %.2f cycles, expected %0d", mean, 2 * SLOT_CYCLES));
      end
    end
    finished = 1'b1;
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real ring_phase;
    real power_on_hold;
    int power_on_order;

    // Bench state, set explicitly because gate runs randomize it
    cycle = 0;
    clk_falls = 0;
    last_progress = 0;
    started = 1'b0;
    clk_started = 1'b0;
    ring_started = 1'b0;
    release_edges = RELEASE_EDGES;
    ring_release_at = 0.0;
    finished = 1'b0;
    failed = 1'b0;
    event_index = 0;
    snap_busy = 1'b0;
    snap_gap = 0;
    snap_beat = 0;
    snap_carrier = 1'b0;
    snap_count[0] = 0;
    snap_count[1] = 0;
    framing_errors = 0;
    sig_busy = 1'b0;
    sig_busy_last = 1'b0;
    sig_gap = 0;
    signatures_taken = 0;
    cancel_busy = 1'b0;
    cancel_gap = 0;
    ring_byte = -1;
    ring_length = 6;
    ring_dropped = 1'b0;
    ring_gap = 0;
    ring_junk = 0;
    ring_boundary = BOUNDARY_RANDOM;
    ring_edge_at = 0.0;
    ring_arrival = '0;
    ring_frame = '0;
    ring_frames_sent = 0;
    ring_frame_end = 0;
    weight_ptr = 0;
    weight_limit = 0;
    results_received = 0;
    weight_hold = 1'b0;
    weight_held = '0;
    ready_duty = 100;
    ready_left = 0;
    ring_ptr = 0;
    ring_limit = 0;
    ring_frames_seen = 0;
    ring_out_count = 0;
    ring_out_frame = '0;
    measuring = 1'b0;
    measure_count = -1;
    measure_first = 0;
    measure_last = 0;
    measure_before_last = 0;
    best_count = 0;
    best_first = 0;
    best_last = 0;
    sweep_index[0] = 0;
    sweep_index[1] = 0;
    sweep_index[2] = 0;
    late_resets = 0;
    clk_resets = 0;
    held_resets = 0;
    clk_held = 1'b0;
    foreach (boundary_count[mode, kind])
      boundary_count[mode][kind] = 0;
    ring_alone_resets[0] = 0;
    ring_alone_resets[1] = 0;
    ring_clk_idle = 1'b0;

    // Inputs
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    snap_tdata = '0;
    snap_tvalid = 1'b0;
    snap_tlast = 1'b0;
    snap_tid = 1'b0;
    sig_data = '0;
    sig_valid = 1'b0;
    cancel_data = '0;
    cancel_valid = 1'b0;
    weight_tready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.44;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 50.0;
    if (ring_period_ns < 50.0)
      fail("ring_clk must not be faster than 20 MHz");
    reset_hold_ns = (4.0 * ring_period_ns > RESET_MIN_NS) ? 4.0 * ring_period_ns : RESET_MIN_NS;
    random_ready = test_name == "backpressure";
    snapshot_gaps = test_name != "workload" && test_name != "single_carrier";
    sweep_resets = test_name == "reset_both";
    measure_mode = (test_name == "workload") ? 1 : (test_name == "single_carrier") ? 2 : 0;

    // Seeds for the streams
    snap_random = 32'h9E3779B9 ^ (seed * 32'h01000193);
    sig_random = 32'h85EBCA6B ^ (seed * 32'h01000193);
    cancel_random = 32'hC2B2AE35 ^ (seed * 32'h01000193);
    ring_random = 32'h27D4EB2F ^ (seed * 32'h01000193);
    ready_random = 32'h165667B1 ^ (seed * 32'h01000193);
    reset_random = 32'hD3A2646C ^ (seed * 32'h01000193);
    ring_phase = 11.3 + real'(seed % 37);

    $display("qrd_tb %s: seed %0d, clk %.3f ns, ring_clk %.3f ns, %0d tiles", test_name, seed, period_ns,
             ring_period_ns, NUM_TILES);
    load_scenario();
    if (failed)
      $finish;

    fork
      forever begin
        #(period_ns / 2.0);
        if (clk || !clk_held)
          clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period_ns / 2.0);
          if (ring_clk || !ring_clk_idle)
            ring_clk = ~ring_clk;
        end
      end
    join_none

    // Power-on reset. The falling edges start the resets, since the start
    // state of the block is random. The reset runs hold each reset for its
    // minimum length, both together or one domain after the other.
    #1;
    power_on_hold = sweep_resets ? reset_hold_ns : reset_hold_ns + 50.0;
    power_on_order = sweep_resets ? seed % 3 : 1;
    if (power_on_order == 1) begin
      assert_resets(1'b1, 1'b1, power_on_hold);
      #(power_on_hold - 1.0);
      release_resets(1'b1, 1'b1);
    end else begin
      assert_resets(power_on_order == 2, power_on_order == 0, power_on_hold);
      #(power_on_hold - 1.0);
      release_resets(power_on_order == 2, power_on_order == 0);
      repeat (10)
        @(negedge clk);
      assert_resets(power_on_order == 0, power_on_order == 2, power_on_hold);
      #(power_on_hold - 1.0);
      release_resets(power_on_order == 0, power_on_order == 2);
    end
    last_progress = cycle;

    play();
    finish_scenario();
  end

endmodule
