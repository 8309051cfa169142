// Habanera-QRD top: the tile row with its factor memories, the window buffer
// and feeder, the bank controller, the request front end, the register ring
// node, and the resets and clock domain crossings that join them.
module qrd_top
  import qrd_pkg::*;
  import qrd_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] snap_tdata,
  input  logic        snap_tvalid,
  output logic        snap_tready,
  input  logic        snap_tlast,
  input  logic        snap_tid,

  input  logic [31:0] sig_data,
  input  logic        sig_valid,
  output logic        sig_ready,
  input  logic [31:0] cancel_data,
  input  logic        cancel_valid,
  output logic        cancel_ready,

  output logic [63:0] weight_tdata,
  output logic        weight_tvalid,
  input  logic        weight_tready,
  output logic        weight_tlast,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FACTOR_SLOTS = 2 * SLOTS_PER_CARRIER;
  localparam int PHASE_WIDTH = $clog2(SLOT_CYCLES);
  localparam int COUNT_WIDTH = 8;
  localparam int STATUS_WIDTH = 4 * 32 + 17 * FACTOR_SLOTS;
  localparam int RESULT_TILE = ROW_TILE[ROWS];

  // The flow stitches the scan chains
  assign scan_out = '0;

  // Ring domain clock
  // In test mode clk also clocks the ring domain, so that every scan chain
  // shifts in one domain and the top's chains can mix both kinds of flop.
  logic ring_domain_clk;

  qrd_test_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (ring_domain_clk)
  );

  // Resets, and a copy of each in the other domain
  logic clk_rst_n;
  logic ring_rst_sync_n;
  logic clk_rst_copy_n;
  logic ring_rst_copy_n;

  qrd_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  qrd_reset_sync u_ring_reset (
    .clk        (ring_domain_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  qrd_reset_sync u_clk_reset_copy (
    .clk        (ring_domain_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_copy_n)
  );

  qrd_reset_sync u_ring_reset_copy (
    .clk        (clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_copy_n)
  );

  // Control from the ring
  logic        control_valid;
  logic [1:0]  control;
  logic        release_valid;
  logic        release_carrier;
  logic [14:0] release_window;

  // Window buffer
  logic                   framing_error;
  logic                   read0_valid;
  logic                   read0_carrier;
  logic [5:0]             read0_position;
  logic [3:0]             read0_element;
  logic                   read1_valid;
  logic                   read1_carrier;
  logic [3:0]             read1_element;
  logic [31:0]            read0_data;
  logic [31:0]            read1_data;
  logic                   snapshot_release_valid;
  logic                   snapshot_release_carrier;
  logic                   snapshot_release_two;
  logic [COUNT_WIDTH-1:0] written_count0;
  logic [COUNT_WIDTH-1:0] written_count1;

  qrd_window_buffer #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_window_buffer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .snap_tdata       (snap_tdata),
    .snap_tvalid      (snap_tvalid),
    .snap_tready      (snap_tready),
    .snap_tlast       (snap_tlast),
    .snap_tid         (snap_tid),
    .accept_snapshots (control_valid & control[0]),
    .framing_error    (framing_error),
    .read0_valid      (read0_valid),
    .read0_carrier    (read0_carrier),
    .read0_position   (read0_position),
    .read0_element    (read0_element),
    .read1_valid      (read1_valid),
    .read1_carrier    (read1_carrier),
    .read1_element    (read1_element),
    .read0_data       (read0_data),
    .read1_data       (read1_data),
    .release_valid    (snapshot_release_valid),
    .release_carrier  (snapshot_release_carrier),
    .release_two      (snapshot_release_two),
    .written_count0   (written_count0),
    .written_count1   (written_count1)
  );

  // Slot decisions
  logic [PHASE_WIDTH-1:0]    phase;
  logic [2:0]                issue_kind;
  logic [3:0]                issue_slot;
  logic                      issue_carrier;
  logic [5:0]                issue_position;
  logic                      issue_first;
  logic                      issue_last;
  logic                      head_valid;
  logic                      head_cancel;
  logic                      head_carrier;
  logic [14:0]               head_window;
  logic                      head_pop;
  logic                      result_start;
  logic                      result_rejected;
  logic                      result_free;
  logic [47:0]               result_port;
  logic                      capture_weight_valid;
  logic                      capture_norm_valid;
  logic [47:0]               capture_word;
  logic [31:0]               updates0;
  logic [31:0]               updates1;
  logic [31:0]               rejects_word;
  logic [31:0]               errors_word;
  logic [17*FACTOR_SLOTS-1:0] slot_status;
  logic [NUM_TILES-1:0]       tile_read_en;
  logic [NUM_TILES-1:0][47:0] tile_read_data;
  logic [NUM_TILES-1:0]       tile_write_en;
  logic [NUM_TILES-1:0][47:0] tile_write_data;
  logic [NUM_TILES-1:0]       bank_read_en;
  logic [NUM_TILES-1:0][7:0]  bank_read_address;
  logic [NUM_TILES-1:0][63:0] bank_read_data;
  logic [NUM_TILES-1:0]       bank_write_en;
  logic [NUM_TILES-1:0][7:0]  bank_write_address;
  logic [NUM_TILES-1:0][31:0] bank_write_mask;
  logic [NUM_TILES-1:0][63:0] bank_write_data;

  qrd_bank_controller #(
    .COUNT_WIDTH  (COUNT_WIDTH),
    .FACTOR_SLOTS (FACTOR_SLOTS),
    .PHASE_WIDTH  (PHASE_WIDTH)
  ) u_bank_controller (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .phase                (phase),
    .issue_kind           (issue_kind),
    .issue_slot           (issue_slot),
    .issue_carrier        (issue_carrier),
    .issue_position       (issue_position),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .written_count0       (written_count0),
    .written_count1       (written_count1),
    .framing_error        (framing_error),
    .head_valid           (head_valid),
    .head_cancel          (head_cancel),
    .head_carrier         (head_carrier),
    .head_window          (head_window),
    .head_pop             (head_pop),
    .result_start         (result_start),
    .result_rejected      (result_rejected),
    .result_free          (result_free),
    .result_port          (result_port),
    .capture_weight_valid (capture_weight_valid),
    .capture_norm_valid   (capture_norm_valid),
    .capture_word         (capture_word),
    .release_valid        (release_valid),
    .release_carrier      (release_carrier),
    .release_window       (release_window),
    .updates0             (updates0),
    .updates1             (updates1),
    .rejects_word         (rejects_word),
    .errors_word          (errors_word),
    .slot_status          (slot_status),
    .tile_read_en         (tile_read_en),
    .tile_read_data       (tile_read_data),
    .tile_write_en        (tile_write_en),
    .tile_write_data      (tile_write_data),
    .bank_read_en         (bank_read_en),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .bank_write_en        (bank_write_en),
    .bank_write_address   (bank_write_address),
    .bank_write_mask      (bank_write_mask),
    .bank_write_data      (bank_write_data)
  );

  // Feeder
  logic [3:0]  request_element;
  logic [31:0] request_data;
  logic        broadcast_valid;
  logic [2:0]  broadcast_kind;
  logic [3:0]  broadcast_slot;
  logic        broadcast_first;
  logic        broadcast_last;
  logic        broadcast_elem_valid;
  logic [31:0] broadcast_elem0;
  logic [31:0] broadcast_elem1;

  qrd_feeder #(
    .PHASE_WIDTH (PHASE_WIDTH)
  ) u_feeder (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .phase                (phase),
    .issue_kind           (issue_kind),
    .issue_slot           (issue_slot),
    .issue_carrier        (issue_carrier),
    .issue_position       (issue_position),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .read0_valid          (read0_valid),
    .read0_carrier        (read0_carrier),
    .read0_position       (read0_position),
    .read0_element        (read0_element),
    .read1_valid          (read1_valid),
    .read1_carrier        (read1_carrier),
    .read1_element        (read1_element),
    .read0_data           (read0_data),
    .read1_data           (read1_data),
    .release_valid        (snapshot_release_valid),
    .release_carrier      (snapshot_release_carrier),
    .release_two          (snapshot_release_two),
    .request_element      (request_element),
    .request_data         (request_data),
    .broadcast_valid      (broadcast_valid),
    .broadcast_kind       (broadcast_kind),
    .broadcast_slot       (broadcast_slot),
    .broadcast_first      (broadcast_first),
    .broadcast_last       (broadcast_last),
    .broadcast_elem_valid (broadcast_elem_valid),
    .broadcast_elem0      (broadcast_elem0),
    .broadcast_elem1      (broadcast_elem1)
  );

  // Requests and results
  qrd_front_end u_front_end (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .sig_data             (sig_data),
    .sig_valid            (sig_valid),
    .sig_ready            (sig_ready),
    .cancel_data          (cancel_data),
    .cancel_valid         (cancel_valid),
    .cancel_ready         (cancel_ready),
    .accept_requests      (control_valid & control[1]),
    .head_valid           (head_valid),
    .head_cancel          (head_cancel),
    .head_carrier         (head_carrier),
    .head_window          (head_window),
    .head_pop             (head_pop),
    .request_element      (request_element),
    .request_data         (request_data),
    .result_start         (result_start),
    .result_rejected      (result_rejected),
    .result_free          (result_free),
    .capture_weight_valid (capture_weight_valid),
    .capture_norm_valid   (capture_norm_valid),
    .capture_word         (capture_word),
    .weight_tdata         (weight_tdata),
    .weight_tvalid        (weight_tvalid),
    .weight_tlast         (weight_tlast),
    .weight_tready        (weight_tready)
  );

  // Register ring
  logic [1:0]              ring_control;
  logic                    ring_release_pending;
  logic                    ring_release_carrier;
  logic [14:0]             ring_release_window;
  logic                    send_request;
  logic                    release_done;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] ring_status;

  assign status = {slot_status, errors_word, rejects_word, updates1, updates0};

  qrd_ring_crossing #(
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_ring_crossing (
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .ring_rst_copy_n      (ring_rst_copy_n),
    .control_valid        (control_valid),
    .control              (control),
    .release_valid        (release_valid),
    .release_carrier      (release_carrier),
    .release_window       (release_window),
    .status               (status),
    .ring_clk             (ring_domain_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .clk_rst_copy_n       (clk_rst_copy_n),
    .ring_control         (ring_control),
    .ring_release_pending (ring_release_pending),
    .ring_release_carrier (ring_release_carrier),
    .ring_release_window  (ring_release_window),
    .send_request         (send_request),
    .release_done         (release_done),
    .ring_status          (ring_status)
  );

  qrd_ring_node #(
    .FACTOR_SLOTS (FACTOR_SLOTS)
  ) u_ring_node (
    .ring_clk        (ring_domain_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .control         (ring_control),
    .release_pending (ring_release_pending),
    .release_carrier (ring_release_carrier),
    .release_window  (ring_release_window),
    .send_request    (send_request),
    .release_done    (release_done),
    .updates0        (ring_status[31:0]),
    .updates1        (ring_status[63:32]),
    .rejects_word    (ring_status[95:64]),
    .errors_word     (ring_status[127:96]),
    .slot_status     (ring_status[STATUS_WIDTH-1:128])
  );

  // Tile row
  typedef struct packed {
    logic        valid;
    logic        conv_valid;
    logic [2:0]  kind;
    logic [3:0]  slot;
    logic [4:0]  row;
    logic        flag;
    logic [63:0] conv;
    logic [63:0] entry;
    logic [31:0] elem;
  } chain_t;

  chain_t      eastward [NUM_TILES];
  chain_t      westward [NUM_TILES];
  logic [15:0] scan_chain [NUM_TILES + 1];
  logic [47:0] factor_wr_data [NUM_TILES];

  assign scan_chain[0] = scan_in;
  assign result_port = factor_wr_data[RESULT_TILE];

  generate
    for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
      chain_t      eastward_in;
      chain_t      westward_in;
      logic [7:0]  factor_rd_addr;
      logic [7:0]  factor_wr_addr;

      // Chain neighbours, with a loop-back at each end of the row
      assign eastward_in = (t == 0) ? westward[0] : eastward[t-1];
      assign westward_in = (t == NUM_TILES - 1) ? eastward[NUM_TILES-1] : westward[t+1];

      // Broadcast stage next to the tile
      logic        stage_valid;
      logic [2:0]  stage_kind;
      logic [3:0]  stage_slot;
      logic        stage_first;
      logic        stage_last;
      logic        stage_elem_valid;
      logic [31:0] stage_elem0;
      logic [31:0] stage_elem1;

      always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          stage_valid <= 1'b0;
          stage_elem_valid <= 1'b0;
        end else begin
          stage_valid <= broadcast_valid;
          stage_elem_valid <= broadcast_elem_valid;
        end
      end

      // Gated by the central register's valids, which mark its only loads
      logic header_clk;
      logic element_clk;

      qrd_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (broadcast_valid),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (header_clk)
      );

      qrd_clock_gate u_element_gate (
        .clk       (clk),
        .enable    (broadcast_elem_valid),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (element_clk)
      );

      always_ff @(posedge header_clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          stage_kind <= OP_NONE;
          stage_slot <= '0;
          stage_first <= 1'b0;
          stage_last <= 1'b0;
        end else begin
          stage_kind <= broadcast_kind;
          stage_slot <= broadcast_slot;
          stage_first <= broadcast_first;
          stage_last <= broadcast_last;
        end
      end

      always_ff @(posedge element_clk) begin
        stage_elem0 <= broadcast_elem0;
        stage_elem1 <= broadcast_elem1;
      end

      qrd_tile u_tile (
        .clk                     (clk),
        .rst_n                   (clk_rst_n),
        .tile_index              (3'(t)),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_chain[t]),
        .scan_out                (scan_chain[t+1]),
        .factor_rd_en            (tile_read_en[t]),
        .factor_rd_addr          (factor_rd_addr),
        .factor_rd_data          (tile_read_data[t]),
        .factor_wr_en            (tile_write_en[t]),
        .factor_wr_addr          (factor_wr_addr),
        .factor_wr_data          (factor_wr_data[t]),
        .broadcast_valid         (stage_valid),
        .broadcast_kind          (stage_kind),
        .broadcast_slot          (stage_slot),
        .broadcast_first         (stage_first),
        .broadcast_last          (stage_last),
        .broadcast_elem_valid    (stage_elem_valid),
        .broadcast_elem0         (stage_elem0),
        .broadcast_elem1         (stage_elem1),
        .eastward_in_valid       (eastward_in.valid),
        .eastward_in_conv_valid  (eastward_in.conv_valid),
        .eastward_in_kind        (eastward_in.kind),
        .eastward_in_slot        (eastward_in.slot),
        .eastward_in_row         (eastward_in.row),
        .eastward_in_flag        (eastward_in.flag),
        .eastward_in_conv        (eastward_in.conv),
        .eastward_in_entry       (eastward_in.entry),
        .eastward_in_elem        (eastward_in.elem),
        .eastward_out_valid      (eastward[t].valid),
        .eastward_out_conv_valid (eastward[t].conv_valid),
        .eastward_out_kind       (eastward[t].kind),
        .eastward_out_slot       (eastward[t].slot),
        .eastward_out_row        (eastward[t].row),
        .eastward_out_flag       (eastward[t].flag),
        .eastward_out_conv       (eastward[t].conv),
        .eastward_out_entry      (eastward[t].entry),
        .eastward_out_elem       (eastward[t].elem),
        .westward_in_valid       (westward_in.valid),
        .westward_in_conv_valid  (westward_in.conv_valid),
        .westward_in_kind        (westward_in.kind),
        .westward_in_slot        (westward_in.slot),
        .westward_in_row         (westward_in.row),
        .westward_in_flag        (westward_in.flag),
        .westward_in_conv        (westward_in.conv),
        .westward_in_entry       (westward_in.entry),
        .westward_in_elem        (westward_in.elem),
        .westward_out_valid      (westward[t].valid),
        .westward_out_conv_valid (westward[t].conv_valid),
        .westward_out_kind       (westward[t].kind),
        .westward_out_slot       (westward[t].slot),
        .westward_out_row        (westward[t].row),
        .westward_out_flag       (westward[t].flag),
        .westward_out_conv       (westward[t].conv),
        .westward_out_entry      (westward[t].entry),
        .westward_out_elem       (westward[t].elem)
      );

      // The bank controller addresses the factor memories from its own row
      // table, so the tile's addresses are left unread
      logic unused_address;

      assign tile_write_data[t] = factor_wr_data[t];
      assign unused_address = ^{factor_rd_addr, factor_wr_addr};

      // Factor memories, I words in one and Q words in the other
      qrd_sram_2p_wrapper #(
        .WIDTH (32)
      ) u_factor_i (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .read_en       (bank_read_en[t]),
        .read_address  (bank_read_address[t]),
        .read_data     (bank_read_data[t][31:0]),
        .write_en      (bank_write_en[t]),
        .write_address (bank_write_address[t]),
        .write_data    (bank_write_data[t][31:0]),
        .write_mask    (bank_write_mask[t])
      );

      qrd_sram_2p_wrapper #(
        .WIDTH (32)
      ) u_factor_q (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .read_en       (bank_read_en[t]),
        .read_address  (bank_read_address[t]),
        .read_data     (bank_read_data[t][63:32]),
        .write_en      (bank_write_en[t]),
        .write_address (bank_write_address[t]),
        .write_data    (bank_write_data[t][63:32]),
        .write_mask    (bank_write_mask[t])
      );
    end
  endgenerate

  logic unused_scan;
  assign unused_scan = ^scan_chain[NUM_TILES];

endmodule
