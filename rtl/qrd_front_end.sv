// Signature and cancel front end. Both ports fill entries of one two-entry
// request queue, and a request joins the queue order when its last word is
// written (the cancel first if both finish together). The head is offered to
// the bank controller. Weight results are collected from the row-16 tile's
// result words, |w|^2 is summed from them once all have arrived, and the
// result leaves on the weight stream as a header and 18 more beats, or as a
// header alone.
module qrd_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Request ports
  input  logic [31:0] sig_data,
  input  logic        sig_valid,
  output logic        sig_ready,
  input  logic [31:0] cancel_data,
  input  logic        cancel_valid,
  output logic        cancel_ready,
  input  logic        accept_requests,

  // Queue head
  output logic        head_valid,
  output logic        head_cancel,
  output logic        head_carrier,
  output logic [14:0] head_window,
  input  logic        head_pop,
  input  logic [3:0]  request_element,
  output logic [31:0] request_data,

  // Result
  input  logic        result_start,
  input  logic        result_rejected,
  output logic        result_free,
  input  logic        capture_weight_valid,
  input  logic        capture_norm_valid,
  input  logic [47:0] capture_word,

  // Weight stream
  output logic [63:0] weight_tdata,
  output logic        weight_tvalid,
  output logic        weight_tlast,
  input  logic        weight_tready
);

  localparam int WORDS = 17;
  localparam int LAST_WORD = WORDS - 1;
  localparam int BEATS = 19;

  // Port 0 is the signature port and port 1 the cancel port
  logic [31:0] port_data [2];
  logic        port_valid [2];
  logic        port_ready [2];
  logic        take [2];

  assign port_data[0] = sig_data;
  assign port_data[1] = cancel_data;
  assign port_valid[0] = sig_valid;
  assign port_valid[1] = cancel_valid;
  assign sig_ready = port_ready[0];
  assign cancel_ready = port_ready[1];

  // Queue order and entry ownership
  logic       owned [2];
  logic       port_entry [2];
  logic [4:0] word_count [2];
  logic       filling [2];
  logic       entry_cancel [2];
  logic [1:0] queue_count;
  logic       queue_first;
  logic       queue_second;
  logic       prefer_cancel;
  logic       in_queue [2];
  logic       entry_free [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      in_queue[e] = (queue_count != 2'd0 && queue_first == e[0]) ||
                    (queue_count == 2'd2 && queue_second == e[0]);
      entry_free[e] = !filling[e] && !in_queue[e];
    end
  end

  // Entry allocation when a port starts a request
  logic want [2];
  logic grant [2];
  logic grant_entry [2];
  logic any_free;
  logic first_free;

  assign any_free = entry_free[0] | entry_free[1];
  assign first_free = !entry_free[0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      want[p] = !owned[p] && port_valid[p] && accept_requests;
      grant[p] = 1'b0;
      grant_entry[p] = first_free;
    end
    if (want[0] && want[1]) begin
      if (entry_free[0] && entry_free[1]) begin
        grant[0] = 1'b1;
        grant[1] = 1'b1;
        grant_entry[0] = 1'b0;
        grant_entry[1] = 1'b1;
      end else if (any_free) begin
        grant[prefer_cancel] = 1'b1;
      end
    end else begin
      grant[0] = want[0] && any_free;
      grant[1] = want[1] && any_free;
    end
  end

  // Port state
  logic       word_valid [2];
  logic [31:0] word_data [2];
  logic [4:0] word_index [2];
  logic       word_entry [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        owned[p] <= 1'b0;
        port_entry[p] <= 1'b0;
        word_count[p] <= '0;
        port_ready[p] <= 1'b0;
        word_valid[p] <= 1'b0;
      end
      prefer_cancel <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic       owned_next;
        logic [4:0] count_next;
        owned_next = owned[p];
        count_next = word_count[p];
        if (grant[p]) begin
          owned_next = 1'b1;
          count_next = '0;
          port_entry[p] <= grant_entry[p];
        end else if (take[p]) begin
          count_next = word_count[p] + 5'd1;
          if (word_count[p] == 5'(LAST_WORD)) begin
            owned_next = 1'b0;
            count_next = '0;
          end
        end
        owned[p] <= owned_next;
        word_count[p] <= count_next;
        // A request already begun is taken whole even if acceptance is withdrawn
        port_ready[p] <= owned_next && (accept_requests || count_next != 5'd0);
        word_valid[p] <= take[p];
      end
      if (want[0] && want[1] && !(entry_free[0] && entry_free[1]) && any_free) begin
        prefer_cancel <= ~prefer_cancel;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      take[p] = port_valid[p] && port_ready[p];
    end
  end

  // Words taken, one gate a port
  generate
    for (genvar p = 0; p < 2; p++) begin : g_port
      logic word_clk;

      qrd_clock_gate u_gate (
        .clk       (clk),
        .enable    (take[p]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      logic [31:0] data;
      logic [4:0]  index;
      logic        entry;

      always_ff @(posedge word_clk) begin
        data <= port_data[p];
        index <= word_count[p];
        entry <= port_entry[p];
      end

      assign word_data[p] = data;
      assign word_index[p] = index;
      assign word_entry[p] = entry;
    end
  endgenerate

  // Entry state and queue order
  logic done [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      done[p] = word_valid[p] && (word_index[p] == 5'(LAST_WORD));
    end
  end

  // Queue order after both outcomes of head_pop
  // head_pop is decided by the bank controller's head search, which starts at
  // queue_first, so we work out the next order for a pop and for no pop from
  // registers and let head_pop pick between them as the last step.
  logic [1:0] count_after [2];
  logic       first_after [2];
  logic       second_after [2];

  always_comb begin
    for (int pop = 0; pop < 2; pop++) begin
      count_after[pop] = queue_count;
      first_after[pop] = queue_first;
      second_after[pop] = queue_second;
      if (pop == 1) begin
        first_after[pop] = queue_second;
        count_after[pop] = queue_count - 2'd1;
      end
      for (int p = 1; p >= 0; p--) begin
        if (done[p]) begin
          if (count_after[pop] == 2'd0) begin
            first_after[pop] = word_entry[p];
          end else begin
            second_after[pop] = word_entry[p];
          end
          count_after[pop] = count_after[pop] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling[0] <= 1'b0;
      filling[1] <= 1'b0;
      entry_cancel[0] <= 1'b0;
      entry_cancel[1] <= 1'b0;
      queue_count <= '0;
      queue_first <= 1'b0;
      queue_second <= 1'b0;
    end else begin
      for (int p = 1; p >= 0; p--) begin
        if (grant[p]) begin
          filling[grant_entry[p]] <= 1'b1;
          entry_cancel[grant_entry[p]] <= p[0];
        end
        if (done[p]) begin
          filling[word_entry[p]] <= 1'b0;
        end
      end
      queue_count <= count_after[head_pop];
      queue_first <= first_after[head_pop];
      queue_second <= second_after[head_pop];
    end
  end

  // Entry words, each behind its own clock gate
  logic [31:0] entry_word [2][WORDS];

  generate
    for (genvar e = 0; e < 2; e++) begin : g_entry
      for (genvar k = 0; k < WORDS; k++) begin : g_word
        logic load;
        logic gated_clk;

        assign load = (word_valid[0] && word_entry[0] == e[0] && word_index[0] == 5'(k)) ||
                      (word_valid[1] && word_entry[1] == e[0] && word_index[1] == 5'(k));

        qrd_clock_gate u_gate (
          .clk       (clk),
          .enable    (load),
          .scan_en   (scan_en),
          .test_mode (test_mode),
          .gated_clk (gated_clk)
        );

        logic [31:0] word;

        always_ff @(posedge gated_clk) begin
          word <= entry_cancel[e] ? word_data[1] : word_data[0];
        end

        assign entry_word[e][k] = word;
      end
    end
  endgenerate

  // Head
  logic [31:0] head_header;

  assign head_valid = (queue_count != 2'd0);
  assign head_cancel = entry_cancel[queue_first];
  assign head_header = entry_word[queue_first][0];
  assign head_carrier = head_header[31];
  assign head_window = head_header[30:16];
  // The element is chosen in each entry before the entry, which keeps
  // queue_first, the select of the head search, at a small load.
  logic [31:0] element_word [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      element_word[e] = entry_word[e][5'(request_element) + 5'd1];
    end
  end

  assign request_data = element_word[queue_first];

  // Result state
  typedef enum logic [1:0] {
    RESULT_FREE,
    RESULT_FILL,
    RESULT_SQUARE,
    RESULT_SEND
  } result_state_t;

  result_state_t result_state;
  logic [15:0]   result_tag;
  logic [14:0]   result_window;
  logic          result_carrier;
  logic          result_status;
  logic [4:0]    weights_captured;
  logic          norm_captured;
  logic [4:0]    beat;
  logic [47:0]   norm_word;
  logic [43:0]   weights [16];
  logic          weight_shift;
  logic          rotate;
  logic          beat_load;
  logic [4:0]    beat_total;
  logic          beats_left;
  logic [3:0]    square_word;
  logic          square_imaginary;
  logic [3:0]    square_step;
  logic          square_done;

  assign result_free = (result_state == RESULT_FREE);
  assign beat_total = result_status ? 5'd1 : 5'(BEATS);
  // beats_left is kept as its own register, equal to a send with beats still
  // to load, so that the late weight_tready meets one gate before the load
  // enables.
  assign beat_load = beats_left && (!weight_tvalid || weight_tready);
  assign rotate = (result_state == RESULT_SQUARE) && square_imaginary && (square_step == 4'd8);
  assign square_done = rotate && (square_word == 4'd15);
  assign weight_shift = capture_weight_valid || rotate || (beat_load && beat >= 5'd1 && beat <= 5'd16);

  // Result sequence
  // While the buffer is free only result_start moves it, and that comes only
  // with a request at the queue head.
  logic result_clk;

  qrd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (!result_free || head_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state <= RESULT_FREE;
      result_tag <= '0;
      result_window <= '0;
      result_carrier <= 1'b0;
      result_status <= 1'b0;
      weights_captured <= '0;
      norm_captured <= 1'b0;
      beat <= '0;
      beats_left <= 1'b0;
    end else begin
      case (result_state)
        RESULT_FREE: begin
          if (result_start) begin
            result_state <= result_rejected ? RESULT_SEND : RESULT_FILL;
            result_tag <= head_header[15:0];
            result_window <= head_header[30:16];
            result_carrier <= head_header[31];
            result_status <= result_rejected;
            weights_captured <= '0;
            norm_captured <= 1'b0;
            beat <= '0;
            beats_left <= result_rejected;
          end
        end
        RESULT_FILL: begin
          if (capture_weight_valid) begin
            weights_captured <= weights_captured + 5'd1;
          end
          if (capture_norm_valid) begin
            norm_captured <= 1'b1;
          end
          if (weights_captured == 5'd16 && norm_captured) begin
            result_state <= RESULT_SQUARE;
          end
        end
        RESULT_SQUARE: begin
          if (square_done) begin
            result_state <= RESULT_SEND;
            beats_left <= 1'b1;
          end
        end
        default: begin
          if (beat_load) begin
            beat <= beat + 5'd1;
            if (beat == beat_total - 5'd1) begin
              beats_left <= 1'b0;
            end
          end
          if (weight_tvalid && weight_tready && weight_tlast) begin
            result_state <= RESULT_FREE;
          end
        end
      endcase
    end
  end

  // Weight words, shifted in as captured, rotated once for the norm, and
  // shifted out as sent
  logic weights_clk;

  qrd_clock_gate u_weights_gate (
    .clk       (clk),
    .enable    (weight_shift),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    for (int k = 0; k < 15; k++) begin
      weights[k] <= weights[k+1];
    end
    weights[15] <= rotate ? weights[0] : capture_word[43:0];
  end

  logic norm_clk;

  qrd_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (capture_norm_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_word <= capture_word;
  end

  // Restored weight at the head of the shift register
  logic [31:0] weight_re;
  logic [31:0] weight_im;

  assign weight_re = 32'(signed'(weights[0][19:0])) << weights[0][43:40];
  assign weight_im = 32'(signed'(weights[0][39:20])) << weights[0][43:40];

  // Squared weight norm, one part at a time: eight multiply-accumulate steps
  // on four-bit digits of |x| (most significant first), then one step that
  // adds x^2 to the saturating sum
  logic [31:0] magnitude;
  logic [3:0]  digit;
  logic [63:0] square_sum;
  logic [63:0] square_carry;
  logic [62:0] weight_norm;
  logic [63:0] norm_sum;

  // |x| is registered a cycle ahead, from the word that will be at the head
  // and the part that will be selected, to keep the restore shift and the
  // negation out of the accumulation loop. Shifts for sending are left out
  // because the late weight_tready would reach this path, and no square is
  // taken while sending. result_start is left out too, since it comes late
  // from the bank controller and is only given while result_free is high,
  // when square_imaginary is already 0.
  logic [43:0] next_head;
  logic        next_imaginary;
  logic [31:0] next_part;

  assign next_head = (capture_weight_valid || rotate) ? weights[1] : weights[0];
  assign next_imaginary = square_imaginary ^ (result_state == RESULT_SQUARE && square_step == 4'd8);

  assign next_part = 32'(signed'(next_imaginary ? next_head[39:20] : next_head[19:0])) << next_head[43:40];

  // The squares read |x| only while squaring, and its first value comes from
  // the last cycle of filling.
  logic magnitude_clk;

  qrd_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (result_state == RESULT_FILL || result_state == RESULT_SQUARE),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= next_part[31] ? (32'd0 - next_part) : next_part;
  end

  assign digit = magnitude[4*(7 - 3'(square_step)) +: 4];

  // Carry-save accumulation
  // The square is kept as a sum and carry pair, so a step is four full adders
  // deep. The last digit step also adds the running sum, which leaves one
  // carry-propagate add for the step after it. Every row is non-negative and
  // the total stays below 2^64, so no carry is lost at the top.
  logic [63:0] addend [7];
  logic [63:0] sum_1a;
  logic [63:0] carry_1a;
  logic [63:0] sum_1b;
  logic [63:0] carry_1b;
  logic [63:0] sum_2;
  logic [63:0] carry_2;
  logic [63:0] sum_3;
  logic [63:0] carry_3;
  logic [63:0] next_sum;
  logic [63:0] next_carry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      addend[k] = digit[k] ? (64'(magnitude) << k) : '0;
    end
    addend[4] = square_sum << 4;
    addend[5] = square_carry << 4;
    addend[6] = (square_step == 4'd7) ? {1'b0, weight_norm} : '0;

    {sum_1a, carry_1a} = compress(addend[0], addend[1], addend[2]);
    {sum_1b, carry_1b} = compress(addend[3], addend[4], addend[5]);
    {sum_2, carry_2} = compress(sum_1a, carry_1a, sum_1b);
    {sum_3, carry_3} = compress(sum_2, carry_2, carry_1b);
    {next_sum, next_carry} = compress(sum_3, carry_3, addend[6]);
  end

  function automatic logic [127:0] compress(
    input logic [63:0] a,
    input logic [63:0] b,
    input logic [63:0] c
  );
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  assign norm_sum = square_sum + square_carry;

  // The clear on result_start is covered by a free buffer with a request at
  // the queue head, which keeps the late result_start off the enable.
  logic square_clk;

  qrd_clock_gate u_square_gate (
    .clk       (clk),
    .enable    ((result_free && head_valid) || result_state == RESULT_SQUARE),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_word <= '0;
      square_imaginary <= 1'b0;
      square_step <= '0;
      square_sum <= '0;
      square_carry <= '0;
      weight_norm <= '0;
    end else if (result_start) begin
      square_word <= '0;
      square_imaginary <= 1'b0;
      square_step <= '0;
      square_sum <= '0;
      square_carry <= '0;
      weight_norm <= '0;
    end else if (result_state == RESULT_SQUARE) begin
      if (square_step == 4'd8) begin
        weight_norm <= norm_sum[63] ? '1 : norm_sum[62:0];
        square_sum <= '0;
        square_carry <= '0;
        square_step <= '0;
        square_imaginary <= ~square_imaginary;
        if (square_imaginary) begin
          square_word <= square_word + 4'd1;
        end
      end else begin
        square_sum <= next_sum;
        square_carry <= next_carry;
        square_step <= square_step + 4'd1;
      end
    end
  end

  // Output beats
  logic [63:0] beat_data;
  logic [63:0] norm_value;

  assign norm_value = {20'd0, norm_word[43:0]} << norm_word[47:44];

  always_comb begin
    if (beat == 5'd0) begin
      beat_data = {24'd0, 7'd0, result_status, result_carrier, result_window, result_tag};
    end else if (beat <= 5'd16) begin
      beat_data = {weight_im, weight_re};
    end else if (beat == 5'd17) begin
      beat_data = norm_value;
    end else begin
      beat_data = {1'b0, weight_norm};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_tvalid <= 1'b0;
      weight_tlast <= 1'b0;
    end else if (beat_load) begin
      weight_tvalid <= 1'b1;
      weight_tlast <= (beat == beat_total - 5'd1);
    end else if (weight_tready) begin
      weight_tvalid <= 1'b0;
      weight_tlast <= 1'b0;
    end
  end

  logic beat_clk;

  qrd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    weight_tdata <= beat_data;
  end

endmodule
