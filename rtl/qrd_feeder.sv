// Snapshot feeder. It keeps the operations of the last few slots and, in
// the cycle that the schedule gives for each row, fetches that row's element
// from the window buffer or from the head request so that it reaches the
// tiles exactly BCAST_CYCLE[r] cycles after the operation does. The slot
// header leaves BROADCAST_LEAD cycles after the slot's decision.
module qrd_feeder
  import qrd_pkg::*;
  import qrd_sched_pkg::*;
#(
  parameter int PHASE_WIDTH = $clog2(SLOT_CYCLES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Operation of the current slot
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic [2:0]             issue_kind,
  input  logic [3:0]             issue_slot,
  input  logic                   issue_carrier,
  input  logic [5:0]             issue_position,
  input  logic                   issue_first,
  input  logic                   issue_last,

  // Window buffer
  output logic                   read0_valid,
  output logic                   read0_carrier,
  output logic [5:0]             read0_position,
  output logic [3:0]             read0_element,
  output logic                   read1_valid,
  output logic                   read1_carrier,
  output logic [3:0]             read1_element,
  input  logic [31:0]            read0_data,
  input  logic [31:0]            read1_data,
  output logic                   release_valid,
  output logic                   release_carrier,
  output logic                   release_two,

  // Head request elements
  output logic [3:0]             request_element,
  input  logic [31:0]            request_data,

  // Broadcast, registered again next to each tile
  output logic                   broadcast_valid,
  output logic [2:0]             broadcast_kind,
  output logic [3:0]             broadcast_slot,
  output logic                   broadcast_first,
  output logic                   broadcast_last,
  output logic                   broadcast_elem_valid,
  output logic [31:0]            broadcast_elem0,
  output logic [31:0]            broadcast_elem1
);

  // The header reaches the tile stage six cycles after the decision, as an
  // element read in that same cycle does through the window buffer
  localparam int HEADER_PHASE = 4;

  function automatic int oldest_age();
    int age;
    age = 0;
    for (int r = 1; r <= ROWS; r++) begin
      if (BCAST_CYCLE[r] / SLOT_CYCLES > age) begin
        age = BCAST_CYCLE[r] / SLOT_CYCLES;
      end
    end
    return age;
  endfunction

  function automatic int final_row();
    int row;
    row = 1;
    for (int r = 2; r <= ROWS; r++) begin
      if (BCAST_CYCLE[r] > BCAST_CYCLE[row]) begin
        row = r;
      end
    end
    return row;
  endfunction

  localparam int DEPTH = oldest_age() + 1;
  localparam int AGE_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int FINAL_ROW = final_row();

  typedef struct packed {
    logic [2:0] kind;
    logic       carrier;
    logic [5:0] position;
    logic       first;
    logic       last;
  } operation_t;

  // Operations of earlier slots
  operation_t history [DEPTH];
  logic       slot_end;

  assign slot_end = (phase == PHASE_WIDTH'(SLOT_CYCLES - 1));
  assign history[0] = '{
    kind: issue_kind,
    carrier: issue_carrier,
    position: issue_position,
    first: issue_first,
    last: issue_last
  };

  logic history_clk;

  qrd_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (slot_end),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  generate
    for (genvar a = 1; a < DEPTH; a++) begin : g_history
      always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
          history[a] <= '0;
        end else begin
          history[a] <= history[a-1];
        end
      end
    end
  endgenerate

  // Row whose element is fetched in this phase
  logic [4:0]           row;
  logic [AGE_WIDTH-1:0] age;

  always_comb begin
    row = '0;
    age = '0;
    for (int r = 1; r <= ROWS; r++) begin
      if (phase == PHASE_WIDTH'(BCAST_CYCLE[r] % SLOT_CYCLES)) begin
        row = 5'(r);
        age = AGE_WIDTH'(BCAST_CYCLE[r] / SLOT_CYCLES);
      end
    end
  end

  operation_t operation;
  logic [3:0] element;
  logic       snapshot_fetch;
  logic       request_fetch;

  assign operation = history[age];
  assign element = 4'(row - 5'd1);
  assign snapshot_fetch = (row != '0) && (operation.kind == OP_UPDATE) && !operation.last;
  assign request_fetch = (row != '0) &&
                         (operation.kind == OP_DOWNDATE_PROJECT || operation.kind == OP_REQUEST_PASS1);

  // Fetch request, then three cycles to the data
  logic [3:0]  element_valid_delay;
  logic [3:0]  from_request_delay;
  logic [3:0]  request_index;
  logic [3:0]  request_index_delay [2];
  logic [31:0] request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
      release_valid <= 1'b0;
      element_valid_delay <= '0;
      from_request_delay <= '0;
    end else begin
      read0_valid <= snapshot_fetch;
      read1_valid <= snapshot_fetch && operation.first;
      release_valid <= snapshot_fetch && (row == 5'(FINAL_ROW));
      element_valid_delay <= {element_valid_delay[2:0], snapshot_fetch | request_fetch};
      from_request_delay <= {from_request_delay[2:0], request_fetch};
    end
  end

  // Fetch fields
  logic fetch_clk;

  qrd_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (snapshot_fetch | request_fetch),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    read0_carrier <= operation.carrier;
    read0_position <= operation.position + 6'd1;
    read0_element <= element;
    read1_carrier <= operation.carrier;
    read1_element <= element;
    release_carrier <= operation.carrier;
    release_two <= operation.first;
    request_index <= element;
  end

  // Request element path
  // The stages shift together whenever any of them holds a request element.
  // A stage that is overwritten then was read in that same cycle or was empty.
  logic request_clk;

  qrd_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (|from_request_delay[2:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index_delay[0] <= request_index;
    request_index_delay[1] <= request_index_delay[0];
    request_word <= request_data;
  end

  assign request_element = request_index_delay[1];

  // Central broadcast register
  logic header_now;

  assign header_now = (phase == PHASE_WIDTH'(HEADER_PHASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_elem_valid <= 1'b0;
    end else begin
      broadcast_valid <= header_now;
      broadcast_elem_valid <= element_valid_delay[3];
    end
  end

  logic header_clk;

  qrd_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_now),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_kind <= OP_NONE;
      broadcast_slot <= '0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
    end else begin
      broadcast_kind <= issue_kind;
      broadcast_slot <= issue_slot;
      broadcast_first <= issue_first;
      broadcast_last <= issue_last;
    end
  end

  logic element_clk;

  qrd_clock_gate u_element_gate (
    .clk       (clk),
    .enable    (element_valid_delay[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (element_clk)
  );

  always_ff @(posedge element_clk) begin
    broadcast_elem0 <= from_request_delay[3] ? request_word : read0_data;
    broadcast_elem1 <= read1_data;
  end

endmodule
