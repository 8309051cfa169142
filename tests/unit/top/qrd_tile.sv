// Stand-in for the tile in the top's unit tests. It checks the bank
// latencies and the chain wiring from inside, and answers weight requests and
// downdates with the words that the testbench placed in unit_top_pkg, at the
// schedule's offsets, when it holds row 16.
module qrd_tile
  import qrd_pkg::*;
  import qrd_sched_pkg::*;
  import unit_top_pkg::*;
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

  assign scan_out = scan_in;

  // Chain: each bus carries its sender and direction in the element field
  assign eastward_out_valid = 1'b0;
  assign eastward_out_conv_valid = 1'b0;
  assign eastward_out_kind = '0;
  assign eastward_out_slot = '0;
  assign eastward_out_row = '0;
  assign eastward_out_flag = 1'b0;
  assign eastward_out_conv = '0;
  assign eastward_out_entry = '0;
  assign eastward_out_elem = {16'hEA57, 13'd0, tile_index};
  assign westward_out_valid = 1'b0;
  assign westward_out_conv_valid = 1'b0;
  assign westward_out_kind = '0;
  assign westward_out_slot = '0;
  assign westward_out_row = '0;
  assign westward_out_flag = 1'b0;
  assign westward_out_conv = '0;
  assign westward_out_entry = '0;
  assign westward_out_elem = {16'h3E57, 13'd0, tile_index};

  logic [31:0] east_expected;
  logic [31:0] west_expected;

  assign east_expected = (tile_index == 3'd0) ? {16'h3E57, 16'd0} : {16'hEA57, 13'd0, tile_index - 3'd1};
  assign west_expected = (int'(tile_index) == NUM_TILES - 1) ? {16'hEA57, 13'd0, tile_index} :
                                                               {16'h3E57, 13'd0, tile_index + 3'd1};

  always @(posedge clk) begin
    if (rst_n && (eastward_in_elem !== east_expected || westward_in_elem !== west_expected)) begin
      $display("stand-in tile %0d: chain inputs %h %h, expected %h %h", tile_index, eastward_in_elem,
               westward_in_elem, east_expected, west_expected);
      tile_errors++;
    end
  end

  // Bank: the stand-in reads and writes every entry of its rows at the
  // schedule's offsets, as the tile does, and each read must return the
  // entry last written to that slot, row and entry. The bank controller
  // packs the entries into words on its own. A clk reset drops the words
  // still being packed, so every entry is then unknown.
  localparam int WRITE_OFFSET = PHASE_ROTATOR_LATENCY + ANGLE_ROTATOR_LATENCY + PROJECTION_LATENCY + 2;
  localparam int IN_FLIGHT = 32;

  int          cycle;
  int          pass2_issue;
  int          project_issue;
  int          issue_cycle [IN_FLIGHT];
  logic [2:0]  issue_kind [IN_FLIGHT];
  logic [3:0]  issue_slot [IN_FLIGHT];
  bit          issue_first [IN_FLIGHT];
  int          issue_count;
  logic [47:0] entry_written [16][ROWS+1][ROWS+1];
  bit          entry_known [16][ROWS+1][ROWS+1];
  logic [47:0] read_expected [$];
  int          read_due [$];
  bit          read_check [$];
  logic [47:0] read_data_q;
  int          write_count;

  always @(posedge clk) begin
    read_data_q <= factor_rd_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      pass2_issue <= -100000;
      project_issue <= -100000;
      issue_count <= 0;
      factor_rd_en <= 1'b0;
      factor_wr_en <= 1'b0;
      factor_rd_addr <= '0;
      factor_wr_addr <= '0;
      factor_wr_data <= '0;
      read_expected.delete();
      read_due.delete();
      read_check.delete();
      for (int s = 0; s < 16; s++) begin
        for (int r = 0; r <= ROWS; r++) begin
          for (int k = 0; k <= ROWS; k++) begin
            entry_known[s][r][k] <= 1'b0;
          end
        end
      end
    end else begin
      cycle <= cycle + 1;
      factor_rd_en <= 1'b0;
      factor_wr_en <= 1'b0;
      if (broadcast_valid && broadcast_kind == OP_REQUEST_PASS2) begin
        pass2_issue <= cycle;
      end
      if (broadcast_valid && broadcast_kind == OP_DOWNDATE_PROJECT) begin
        project_issue <= cycle;
      end
      if (broadcast_valid) begin
        issue_cycle[issue_count % IN_FLIGHT] <= cycle;
        issue_kind[issue_count % IN_FLIGHT] <= broadcast_kind;
        issue_slot[issue_count % IN_FLIGHT] <= broadcast_slot;
        issue_first[issue_count % IN_FLIGHT] <= broadcast_first;
        issue_count <= issue_count + 1;
      end

      // Entries of the operations in flight, held in the next cycle
      for (int n = 0; n < IN_FLIGHT && n < issue_count; n++) begin
        int          age;
        int          op;
        logic [47:0] word;
        op = (issue_count - 1 - n) % IN_FLIGHT;
        age = cycle + 1 - issue_cycle[op];
        for (int p = 0; p < MAX_ROWS; p++) begin
          int r;
          r = TILE_ROW[tile_index][p];
          if (r == 0) continue;
          for (int k = 1; k <= r; k++) begin
            if (age == ROW_ROTATE[r] + k - 5 && issue_kind[op] != OP_NONE &&
                !(issue_kind[op] == OP_UPDATE && issue_first[op])) begin
              factor_rd_en <= 1'b1;
              read_expected.push_back(entry_written[issue_slot[op]][r][k]);
              read_check.push_back(entry_known[issue_slot[op]][r][k]);
              read_due.push_back(issue_cycle[op] + ROW_ROTATE[r] + k - 1);
            end
            if (age == ROW_ROTATE[r] + WRITE_OFFSET + k - 1 &&
                (issue_kind[op] == OP_UPDATE || issue_kind[op] == OP_DOWNDATE_ROTATE)) begin
              word = {8'(tile_index), issue_slot[op], 5'(r), 5'(k), 26'(write_count)};
              write_count <= write_count + 1;
              factor_wr_en <= 1'b1;
              factor_wr_data <= word;
              entry_written[issue_slot[op]][r][k] <= word;
              entry_known[issue_slot[op]][r][k] <= 1'b1;
            end
          end
        end
      end
      if (read_due.size() != 0 && read_due[0] == cycle) begin
        if (read_check[0]) begin
          reads_compared++;
        end
        if (read_check[0] && read_data_q !== read_expected[0]) begin
          $display("stand-in tile %0d: bank read %h at cycle %0d, expected %h", tile_index, read_data_q,
                   cycle, read_expected[0]);
          tile_errors++;
        end
        void'(read_expected.pop_front());
        void'(read_due.pop_front());
        void'(read_check.pop_front());
      end
      if (int'(tile_index) == ROW_TILE[ROWS]) begin
        result_port(cycle);
      end
    end
  end

  // Result words, counted from the issue of the pass or projection
  // Drives the write data register one cycle ahead of the cycle it is held in
  task automatic result_port(input int now);
    int held;
    held = now + 1;
    for (int k = 1; k <= ROWS; k++) begin
      if (held == pass2_issue + RESULT_CYCLE + k - 1) begin
        factor_wr_data <= {4'd0, weight_words[k-1]};
      end
    end
    if (held == pass2_issue + NORM_CYCLE) begin
      factor_wr_data <= norm_word;
    end
    if (held == project_issue + ACCEPT_CYCLE) begin
      factor_wr_data <= {47'd0, !reject_downdates};
    end
  endtask

  logic unused;
  assign unused = ^{scan_en, test_mode, broadcast_slot, broadcast_first, broadcast_last, broadcast_elem_valid,
                    broadcast_elem0, broadcast_elem1, eastward_in_valid, eastward_in_conv_valid, eastward_in_kind,
                    eastward_in_slot, eastward_in_row, eastward_in_flag, eastward_in_conv, eastward_in_entry,
                    westward_in_valid, westward_in_conv_valid, westward_in_kind, westward_in_slot, westward_in_row,
                    westward_in_flag, westward_in_conv, westward_in_entry};

endmodule
