// Snapshot window buffer: one 64-snapshot window for each carrier in eight
// single-port SRAMs. Element e of snapshot q sits in bank
// {carrier, e[1], e[0] ^ q[0]} at {q, e[3:2]}, so a beat writes both banks of
// one pair, consecutive beats use alternate pairs, and the two broadcast
// lanes (snapshots p+1 and 0, same element) read different banks of one pair.
// Reads never wait. The reads of a cycle block at most one pair, so of the
// two oldest beats in the three-entry pool one can always be written, and the
// stream only stalls while a beat's position still holds the previous window.
module qrd_window_buffer #(
  parameter int COUNT_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Snapshot stream
  input  logic [63:0]            snap_tdata,
  input  logic                   snap_tvalid,
  output logic                   snap_tready,
  input  logic                   snap_tlast,
  input  logic                   snap_tid,
  input  logic                   accept_snapshots,
  output logic                   framing_error,

  // Reads, data three cycles later
  input  logic                   read0_valid,
  input  logic                   read0_carrier,
  input  logic [5:0]             read0_position,
  input  logic [3:0]             read0_element,
  input  logic                   read1_valid,
  input  logic                   read1_carrier,
  input  logic [3:0]             read1_element,
  output logic [31:0]            read0_data,
  output logic [31:0]            read1_data,

  // Occupancy
  input  logic                   release_valid,
  input  logic                   release_carrier,
  input  logic                   release_two,
  output logic [COUNT_WIDTH-1:0] written_count0,
  output logic [COUNT_WIDTH-1:0] written_count1
);

  localparam int BANKS = 8;
  localparam int READ_LATENCY = 3;

  typedef struct packed {
    logic [63:0]            data;
    logic                   carrier;
    logic [COUNT_WIDTH-1:0] index;
    logic [2:0]             beat;
    logic                   complete;
  } beat_t;

  // Input framing
  logic                   take;
  logic [2:0]             beat;
  logic                   carrier_q;
  logic                   beat_carrier;
  logic                   beat_error;
  logic [COUNT_WIDTH-1:0] accepted [2];
  logic [2:0]             beat_next;

  assign take = snap_tvalid & snap_tready;
  assign beat_carrier = (beat == 3'd0) ? snap_tid : carrier_q;
  assign beat_error = snap_tlast ? (beat != 3'd7) : (beat == 3'd7);

  always_comb begin
    beat_next = beat;
    if (take) begin
      if (beat_error || beat == 3'd7) begin
        beat_next = 3'd0;
      end else begin
        beat_next = beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= take & beat_error;
    end
  end

  // Beat position and snapshot counts
  logic take_clk;

  qrd_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      carrier_q <= 1'b0;
      accepted[0] <= '0;
      accepted[1] <= '0;
    end else begin
      beat <= beat_next;
      if (beat == 3'd0) begin
        carrier_q <= snap_tid;
      end
      // Beat 7 takes its carrier from carrier_q, which keeps the late
      // snap_tid (read at beat 0 only) off the count's adder.
      if (!beat_error && beat == 3'd7) begin
        accepted[carrier_q] <= accepted[carrier_q] + 1'b1;
      end
    end
  end

  // Beat pool, oldest first
  localparam int POOL = 3;

  beat_t      pool [POOL];
  logic [1:0] pool_count;
  logic [1:0] pool_count_next;
  logic       push;
  beat_t      incoming;

  assign push = take & ~beat_error;
  assign incoming = '{
    data: snap_tdata,
    carrier: beat_carrier,
    index: accepted[beat_carrier],
    beat: beat,
    complete: (beat == 3'd7)
  };

  // Position reuse against reads done for the previous window
  logic [COUNT_WIDTH-1:0] read_done [2];
  logic [COUNT_WIDTH-1:0] written [2];

  function automatic logic position_free(input logic carrier, input logic [COUNT_WIDTH-1:0] index);
    logic [COUNT_WIDTH-1:0] distance;
    distance = index - read_done[carrier];
    return distance < COUNT_WIDTH'(64);
  endfunction

  // Bank pairs claimed by this cycle's reads
  logic [1:0] read0_pair;
  logic [1:0] read1_pair;

  assign read0_pair = {read0_carrier, read0_element[1]};
  assign read1_pair = {read1_carrier, read1_element[1]};

  function automatic logic pair_blocked(input logic [1:0] pair);
    return (read0_valid && read0_pair == pair) || (read1_valid && read1_pair == pair);
  endfunction

  // Writes from the two oldest beats
  logic write_old;
  logic write_young;
  logic hand_over;

  logic [1:0] old_pair;
  logic [1:0] young_pair;

  assign old_pair = {pool[0].carrier, pool[0].beat[0]};
  assign young_pair = {pool[1].carrier, pool[1].beat[0]};
  assign write_old = (pool_count != 2'd0) && position_free(pool[0].carrier, pool[0].index) &&
                     !pair_blocked(old_pair);
  assign write_young = (pool_count >= 2'd2) && position_free(pool[1].carrier, pool[1].index) &&
                       !pair_blocked(young_pair) && (young_pair != old_pair);

  // A snapshot's last beat written ahead of the one before it leaves the
  // count of the snapshot to that beat
  assign hand_over = write_young && !write_old && pool[1].complete &&
                     pool[0].carrier == pool[1].carrier && pool[0].index == pool[1].index;

  assign pool_count_next = pool_count + {1'b0, push} - {1'b0, write_old} - {1'b0, write_young};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_count <= '0;
      snap_tready <= 1'b0;
    end else begin
      pool_count <= pool_count_next;
      // A snapshot already begun is completed even if acceptance is withdrawn
      snap_tready <= (pool_count_next <= 2'd2) & (accept_snapshots | (beat_next != 3'd0));
    end
  end

  // The pool and the write counts are clocked while a beat is offered or held.
  // This covers every push and write, and keeps the position compare off the
  // gate's enable.
  logic pool_clk;

  qrd_clock_gate u_pool_gate (
    .clk       (clk),
    .enable    (snap_tvalid | (pool_count != 2'd0)),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (pool_clk)
  );

  // Compaction: the entries left keep their order and the new beat goes last
  always_ff @(posedge pool_clk) begin
    beat_t kept [POOL];
    int    count;
    count = 0;
    for (int i = 0; i < POOL; i++) begin
      kept[i] = incoming;
    end
    for (int i = 0; i < POOL; i++) begin
      if (i < int'(pool_count) && !(i == 0 && write_old) && !(i == 1 && write_young)) begin
        kept[count] = pool[i];
        if (i == 0 && hand_over) begin
          kept[count].complete = 1'b1;
        end
        count++;
      end
    end
    for (int i = 0; i < POOL; i++) begin
      pool[i] <= kept[i];
    end
  end

  // Read and written counts
  logic release_clk;

  qrd_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (release_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done[0] <= '0;
      read_done[1] <= '0;
    end else begin
      read_done[release_carrier] <= read_done[release_carrier] + (release_two ? COUNT_WIDTH'(2) : COUNT_WIDTH'(1));
    end
  end

  always_ff @(posedge pool_clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic [1:0] done;
        done = '0;
        if (write_old && pool[0].complete && pool[0].carrier == c[0]) begin
          done = done + 2'd1;
        end
        if (write_young && pool[1].complete && !hand_over && pool[1].carrier == c[0]) begin
          done = done + 2'd1;
        end
        written[c] <= written[c] + COUNT_WIDTH'(done);
      end
    end
  end

  assign written_count0 = written[0];
  assign written_count1 = written[1];

  // Banks
  logic [31:0] bank_data [BANKS];

  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam logic [1:0] PAIR = 2'(b >> 1);
      localparam logic       HALF = 1'(b % 2);

      logic        read0_hit;
      logic        read1_hit;
      logic        old_hit;
      logic        young_hit;
      logic [7:0]  address;
      logic [31:0] write_word;
      beat_t       source;
      logic        unused_source;

      assign read0_hit = read0_valid && read0_pair == PAIR &&
                         (read0_element[0] ^ read0_position[0]) == HALF;
      assign read1_hit = read1_valid && read1_pair == PAIR && read1_element[0] == HALF;
      assign old_hit = write_old && old_pair == PAIR;
      assign young_hit = write_young && young_pair == PAIR;
      assign source = young_hit ? pool[1] : pool[0];
      // The even element of a beat goes to the half that matches the snapshot parity
      assign unused_source = source.beat[0] ^ source.complete ^ source.carrier ^ (|source.index[COUNT_WIDTH-1:6]);
      assign write_word = (source.index[0] == HALF) ? source.data[31:0] : source.data[63:32];

      always_comb begin
        if (read0_hit) begin
          address = {read0_position, read0_element[3:2]};
        end else if (read1_hit) begin
          address = {6'd0, read1_element[3:2]};
        end else begin
          address = {source.index[5:0], source.beat[2:1]};
        end
      end

      qrd_sram_1p_wrapper #(
        .WIDTH (32)
      ) u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read_en    (read0_hit | read1_hit),
        .write_en   (old_hit | young_hit),
        .address    (address),
        .write_data (write_word),
        .read_data  (bank_data[b])
      );
    end
  endgenerate

  // Read data selection
  logic [2:0] read0_bank;
  logic [2:0] read1_bank;
  logic [2:0] read0_bank_delay [READ_LATENCY];
  logic [2:0] read1_bank_delay [READ_LATENCY];

  always_ff @(posedge clk) begin
    read0_bank_delay[0] <= read0_bank;
    read1_bank_delay[0] <= read1_bank;
    for (int i = 1; i < READ_LATENCY; i++) begin
      read0_bank_delay[i] <= read0_bank_delay[i-1];
      read1_bank_delay[i] <= read1_bank_delay[i-1];
    end
  end

  assign read0_bank = {read0_pair, read0_element[0] ^ read0_position[0]};
  assign read1_bank = {read1_pair, read1_element[0]};
  assign read0_data = bank_data[read0_bank_delay[READ_LATENCY-1]];
  assign read1_data = bank_data[read1_bank_delay[READ_LATENCY-1]];

endmodule
