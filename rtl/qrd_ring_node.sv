// Register ring node on ring_clk. Bytes pass from an input register to an
// output register, so every byte leaves two cycles after it arrives, and a
// frame for this node is changed on the way: byte 0 gets done set (or its hop
// count lowered when the frame is for a later node) and a read replaces the
// data bytes. A write acts when its sixth byte arrives.
module qrd_ring_node
  import qrd_pkg::*;
#(
  parameter int FACTOR_SLOTS = 10
) (
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  // Ring bytes
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,

  // Control registers
  output logic [1:0]                 control,
  output logic                       release_pending,
  output logic                       release_carrier,
  output logic [14:0]                release_window,
  output logic                       send_request,
  input  logic                       release_done,

  // Status copied from the clk domain
  input  logic [31:0]                updates0,
  input  logic [31:0]                updates1,
  input  logic [31:0]                rejects_word,
  input  logic [31:0]                errors_word,
  input  logic [17*FACTOR_SLOTS-1:0] slot_status
);

  localparam logic [31:0] IDENTIFIER = 32'h5152_0000 + 32'(NUM_TILES * 256 + 1);
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_RELEASE = 8'h08;
  localparam logic [7:0] ADDRESS_UPDATES0 = 8'h10;
  localparam logic [7:0] ADDRESS_UPDATES1 = 8'h14;
  localparam logic [7:0] ADDRESS_REJECTS = 8'h18;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h1C;
  localparam logic [7:0] ADDRESS_SLOT0 = 8'h20;

  // Byte pipeline. These registers have no reset: a byte that arrives in the
  // last cycles of a ring reset must still be framed once the reset ends, so
  // that the rest of its frame is dropped with it.
  logic       input_valid;
  logic [7:0] input_data;
  logic [2:0] input_position;
  logic       input_dropped;
  logic       output_valid;
  logic [7:0] output_data;
  logic       frame_broken;

  // In test mode the ring reset comes straight from the pin, so the node
  // leaves reset at the edge after the release and the output-side terms
  // below cannot see a byte taken at the last edge of the reset. There a byte
  // taken while the reset is low marks its frame as dropped at the input, and
  // the frame's later bytes keep the mark.
  always_ff @(posedge ring_clk) begin
    input_valid <= ring_in_valid;
    input_data <= ring_in_data;
    input_dropped <= ring_in_valid && ((test_mode && !ring_rst_n) || (input_valid && input_dropped));
    if (!ring_in_valid || !input_valid) begin
      input_position <= '0;
    end else if (input_position != 3'd7) begin
      input_position <= input_position + 3'd1;
    end
  end

  // A byte is dropped if it is in the output register while the reset is
  // asserted, and so is the rest of its frame
  logic byte_dropped;

  assign byte_dropped = output_valid && !ring_rst_n;

  always_ff @(posedge ring_clk) begin
    frame_broken <= output_valid && (frame_broken || !ring_rst_n);
  end

  assign ring_out_valid = output_valid && ring_rst_n && !frame_broken;
  assign ring_out_data = output_data;

  // Frame header
  logic       header_write;
  logic       header_done;
  logic [5:0] header_hops;
  logic       for_node;
  logic       read_frame;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic [23:0] write_hold;
  logic [7:0]  header_address;
  logic [30:0] release_value;

  assign for_node = !header_done && (header_hops == '0);
  assign read_frame = for_node && !header_write;

  // Header, address and write bytes
  // Each load keeps its own condition as well. The ring also works in test
  // mode, where every gate is open.
  logic header_clk;
  logic address_clk;
  logic write_clk;

  qrd_clock_gate u_header_gate (
    .clk       (ring_clk),
    .enable    (input_valid && input_position == 3'd0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  qrd_clock_gate u_address_gate (
    .clk       (ring_clk),
    .enable    (input_valid && input_position == 3'd1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  qrd_clock_gate u_write_gate (
    .clk       (ring_clk),
    .enable    (input_valid && input_position >= 3'd2 && input_position <= 3'd4),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge header_clk) begin
    if (input_valid && input_position == 3'd0) begin
      header_write <= input_data[7];
      header_done <= input_data[6];
      header_hops <= input_data[5:0];
    end
  end

  always_ff @(posedge address_clk) begin
    if (input_valid && input_position == 3'd1) begin
      header_address <= input_data;
      read_hold <= read_value;
    end
  end

  always_ff @(posedge write_clk) begin
    if (input_valid) begin
      case (input_position)
        3'd2: write_hold[7:0] <= input_data;
        3'd3: write_hold[15:8] <= input_data;
        3'd4: write_hold[23:16] <= input_data;
        default: ;
      endcase
    end
  end

  // Outgoing byte
  logic [7:0] output_data_next;

  always_comb begin
    output_data_next = input_data;
    if (input_position == 3'd0) begin
      if (!input_data[6]) begin
        if (input_data[5:0] == '0) begin
          output_data_next = {input_data[7], 1'b1, 6'd0};
        end else begin
          output_data_next = {input_data[7:6], input_data[5:0] - 6'd1};
        end
      end
    end else if (read_frame && input_position >= 3'd2 && input_position <= 3'd5) begin
      output_data_next = read_hold[8*(input_position - 3'd2) +: 8];
    end
  end

  always_ff @(posedge ring_clk) begin
    output_valid <= input_valid && !input_dropped;
    output_data <= output_data_next;
  end

  // Register read
  logic [31:0] status_value;

  always_comb begin
    status_value = '0;
    case (input_data)
      ADDRESS_UPDATES0: status_value = updates0;
      ADDRESS_UPDATES1: status_value = updates1;
      ADDRESS_REJECTS: status_value = rejects_word;
      ADDRESS_ERRORS: status_value = errors_word;
      default: ;
    endcase
    for (int i = 0; i < FACTOR_SLOTS; i++) begin
      if (input_data == ADDRESS_SLOT0 + 8'(4 * i)) begin
        status_value = {14'd0, slot_status[17*i+15 +: 2], 1'b0, slot_status[17*i +: 15]};
      end
    end
  end

  always_comb begin
    case (input_data)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CONTROL: read_value = {30'd0, control};
      ADDRESS_RELEASE: read_value = {release_pending, release_value};
      default: read_value = status_value;
    endcase
  end

  // Register write on the sixth byte of an intact frame
  logic        write_now;
  logic [31:0] write_data;
  logic        release_write;
  logic        release_clk;

  assign write_data = {input_data, write_hold};
  assign write_now = input_valid && input_position == 3'd5 && for_node && header_write &&
                     !input_dropped && ring_rst_n && !frame_broken && !byte_dropped;

  assign release_write = write_now && header_address == ADDRESS_RELEASE && !release_pending;

  qrd_clock_gate u_release_gate (
    .clk       (ring_clk),
    .enable    (release_write),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      release_value <= '0;
    end else if (release_write) begin
      release_value <= write_data[30:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control <= 2'b11;
      release_pending <= 1'b0;
      send_request <= 1'b0;
    end else begin
      send_request <= 1'b0;
      if (release_done) begin
        release_pending <= 1'b0;
      end
      if (write_now && header_address == ADDRESS_CONTROL) begin
        control <= write_data[1:0];
        send_request <= 1'b1;
      end
      if (release_write) begin
        release_pending <= write_data[31];
        send_request <= write_data[31];
      end
    end
  end

  assign release_carrier = release_value[16];
  assign release_window = release_value[14:0];

endmodule
