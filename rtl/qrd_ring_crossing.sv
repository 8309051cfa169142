// Transfers between the ring_clk and clk domains, each a toggle handshake
// with data held by the sender until the receiver's toggle comes back.
// Control goes from the ring to clk when a register is written and once after
// either reset; status goes from clk to the ring continuously. A receiver
// ignores its toggle synchronizer for its depth after its own reset and while
// it sees the sender's reset, so that no reset alone creates or repeats a
// transfer. The toggle synchronizers are two stages longer than the reset
// copies, so a sender's reset is always seen before its toggle moves.
module qrd_ring_crossing #(
  parameter int STATUS_WIDTH = 298,
  parameter int SYNC_STAGES = 4
) (
  input  logic                    scan_en,
  input  logic                    test_mode,

  // clk domain
  input  logic                    clk,
  input  logic                    clk_rst_n,
  input  logic                    ring_rst_copy_n,
  output logic                    control_valid,
  output logic [1:0]              control,
  output logic                    release_valid,
  output logic                    release_carrier,
  output logic [14:0]             release_window,
  input  logic [STATUS_WIDTH-1:0] status,

  // ring_clk domain
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    clk_rst_copy_n,
  input  logic [1:0]              ring_control,
  input  logic                    ring_release_pending,
  input  logic                    ring_release_carrier,
  input  logic [14:0]             ring_release_window,
  input  logic                    send_request,
  output logic                    release_done,
  output logic [STATUS_WIDTH-1:0] ring_status
);

  // The counter covers the synchronizer and the register that follows it
  localparam int SETTLE = SYNC_STAGES + 1;
  localparam int SETTLE_WIDTH = $clog2(SETTLE + 1);

  logic        control_toggle;
  logic        control_ack;
  logic        status_toggle;
  logic        status_ack;
  logic [18:0] control_hold;
  logic [STATUS_WIDTH-1:0] status_hold;

  // clk domain: settling after reset
  logic [SETTLE_WIDTH-1:0] clk_settle;
  logic                    clk_ignore;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_settle <= SETTLE_WIDTH'(SETTLE);
    end else if (clk_settle != '0) begin
      clk_settle <= clk_settle - 1'b1;
    end
  end

  assign clk_ignore = (clk_settle != '0) || !ring_rst_copy_n;

  // clk domain: control receiver
  logic control_toggle_sync;
  logic control_event;

  qrd_sync #(
    .STAGES (SYNC_STAGES)
  ) u_control_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (control_toggle),
    .data_out (control_toggle_sync)
  );

  assign control_event = (control_toggle_sync != control_ack) && !clk_ignore;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      control_ack <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      control_ack <= control_toggle_sync;
      release_valid <= control_event & control_hold[2];
    end
  end

  // The transfers keep their load conditions behind the gates, because the
  // ring also works in test mode, where every gate is open.
  logic control_clk;

  qrd_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_event),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      control_valid <= 1'b0;
      control <= 2'b00;
      release_carrier <= 1'b0;
      release_window <= '0;
    end else if (control_event) begin
      control_valid <= 1'b1;
      control <= control_hold[1:0];
      release_carrier <= control_hold[3];
      release_window <= control_hold[18:4];
    end
  end

  // clk domain: status sender
  logic status_ack_sync;
  logic status_start;
  logic status_clk;

  qrd_sync #(
    .STAGES (SYNC_STAGES)
  ) u_status_ack_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  assign status_start = (status_toggle == status_ack_sync) && !clk_ignore;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_start) begin
      status_toggle <= ~status_toggle;
    end
  end

  qrd_clock_gate u_status_hold_gate (
    .clk       (clk),
    .enable    (status_start),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= status;
  end

  // ring_clk domain: settling after reset
  logic [SETTLE_WIDTH-1:0] ring_settle;
  logic                    ring_ignore;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_settle <= SETTLE_WIDTH'(SETTLE);
    end else if (ring_settle != '0) begin
      ring_settle <= ring_settle - 1'b1;
    end
  end

  assign ring_ignore = (ring_settle != '0) || !clk_rst_copy_n;

  // ring_clk domain: status receiver
  logic status_toggle_sync;
  logic status_event;
  logic ring_status_clk;

  qrd_sync #(
    .STAGES (SYNC_STAGES)
  ) u_status_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (status_toggle),
    .data_out (status_toggle_sync)
  );

  assign status_event = (status_toggle_sync != status_ack) && !ring_ignore;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_toggle_sync;
    end
  end

  qrd_clock_gate u_ring_status_gate (
    .clk       (ring_clk),
    .enable    (status_event),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (ring_status_clk)
  );

  // The copy reads as zero while the clk domain is in reset
  always_ff @(posedge ring_status_clk or negedge clk_rst_copy_n) begin
    if (!clk_rst_copy_n) begin
      ring_status <= '0;
    end else begin
      ring_status <= status_hold;
    end
  end

  // ring_clk domain: control sender
  logic control_ack_sync;
  logic channel_idle;
  logic in_flight;
  logic carrying_release;
  logic send_needed;
  logic clk_copy_seen;
  logic control_start;

  qrd_sync #(
    .STAGES (SYNC_STAGES)
  ) u_control_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (control_ack),
    .data_out (control_ack_sync)
  );

  assign channel_idle = (control_toggle == control_ack_sync) && !ring_ignore;
  assign control_start = send_needed && !in_flight && channel_idle;
  assign release_done = in_flight && carrying_release && channel_idle;

  // Send once after the ring reset (reset value) and once after the clk reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_toggle <= 1'b0;
      in_flight <= 1'b0;
      carrying_release <= 1'b0;
      send_needed <= 1'b1;
      clk_copy_seen <= 1'b0;
    end else begin
      clk_copy_seen <= clk_rst_copy_n;
      send_needed <= (send_needed && !control_start) || send_request || (clk_rst_copy_n && !clk_copy_seen);
      if (control_start) begin
        control_toggle <= ~control_toggle;
        in_flight <= 1'b1;
        carrying_release <= ring_release_pending;
      end else if (channel_idle) begin
        in_flight <= 1'b0;
      end
    end
  end

  logic control_hold_clk;

  qrd_clock_gate u_control_hold_gate (
    .clk       (ring_clk),
    .enable    (control_start),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (control_hold_clk)
  );

  always_ff @(posedge control_hold_clk) begin
    if (control_start) begin
      control_hold <= {ring_release_window, ring_release_carrier, ring_release_pending, ring_control};
    end
  end

endmodule
