// Unit testbench: plays entries into qrd_projection_lane and logs its results
module tb_projection_lane;
  import qrd_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        in_valid_next;
  logic        in_valid;
  logic [2:0]  in_kind;
  logic        in_first;
  logic        in_last;
  logic [23:0] in_l_re;
  logic [23:0] in_l_im;
  logic        in_weight_next;
  logic [15:0] in_b_re_next;
  logic [15:0] in_b_im_next;
  logic [4:0]  in_e;
  logic [31:0] in_w_re;
  logic [31:0] in_w_im;
  logic        out_entry_valid;
  logic [31:0] out_w_re;
  logic [31:0] out_w_im;
  logic        out_row_valid;
  logic [31:0] out_a_re;
  logic [31:0] out_a_im;

  qrd_projection_lane dut (.*);

  always #5 clk = !clk;

  int in_file;
  int out_file;
  int fields;
  int gap;
  int vectors;
  logic [2:0]  v_kind;
  logic        v_first;
  logic        v_last;
  logic [23:0] v_l_re;
  logic [23:0] v_l_im;
  logic [31:0] v_elem;
  logic [15:0] v_m_re;
  logic [15:0] v_m_im;
  logic [4:0]  v_e;
  logic [31:0] v_w_re;
  logic [31:0] v_w_im;
  string in_name;
  string out_name;

  logic [PROJECTION_LATENCY-1:0] expected_entry = '0;
  logic [PROJECTION_LATENCY-1:0] expected_row = '0;
  logic                          entry_now;
  logic                          row_now;

  assign entry_now = in_valid && (in_kind == OP_REQUEST_PASS2);
  assign row_now = in_valid && in_last &&
                   (in_kind == OP_UPDATE || in_kind == OP_DOWNDATE_PROJECT || in_kind == OP_REQUEST_PASS1);

  always @(posedge clk) begin
    expected_entry <= {expected_entry[PROJECTION_LATENCY-2:0], entry_now};
    expected_row <= {expected_row[PROJECTION_LATENCY-2:0], row_now};
    if (out_entry_valid != expected_entry[PROJECTION_LATENCY-1] || out_row_valid != expected_row[PROJECTION_LATENCY-1]) begin
      $fwrite(out_file, "latency\n");
    end
    if (out_entry_valid && out_row_valid) begin
      $fwrite(out_file, "both\n");
    end else if (out_entry_valid) begin
      $fwrite(out_file, "w %h %h\n", out_w_re, out_w_im);
    end else if (out_row_valid) begin
      $fwrite(out_file, "a %h %h\n", out_a_re, out_a_im);
    end
  end

  // The multiplier operand and the pass 2 flag go one cycle ahead of the
  // entry's other inputs, so each entry is staged for one cycle
  logic        staged_valid;
  logic [2:0]  staged_kind;
  logic        staged_first;
  logic        staged_last;
  logic [23:0] staged_l_re;
  logic [23:0] staged_l_im;
  logic [4:0]  staged_e;
  logic [31:0] staged_w_re;
  logic [31:0] staged_w_im;

  task automatic present(input logic valid);
    in_valid = staged_valid;
    in_kind = staged_kind;
    in_first = staged_first;
    in_last = staged_last;
    in_l_re = staged_l_re;
    in_l_im = staged_l_im;
    in_e = staged_e;
    in_w_re = staged_w_re;
    in_w_im = staged_w_im;
    staged_valid = valid;
    in_valid_next = valid;
    if (valid) begin
      staged_kind = v_kind;
      staged_first = v_first;
      staged_last = v_last;
      staged_l_re = v_l_re;
      staged_l_im = v_l_im;
      staged_e = v_e;
      staged_w_re = v_w_re;
      staged_w_im = v_w_im;
      // The tile decodes pass 2 and picks the operand ahead of the lane
      in_weight_next = v_kind == OP_REQUEST_PASS2;
      in_b_re_next = in_weight_next ? v_m_re : v_elem[15:0];
      in_b_im_next = in_weight_next ? v_m_im : v_elem[31:16];
    end else begin
      staged_kind = 3'($urandom);
      staged_first = 1'($urandom);
      staged_last = 1'($urandom);
      staged_l_re = 24'($urandom);
      staged_l_im = 24'($urandom);
      staged_e = 5'($urandom);
      staged_w_re = $urandom;
      staged_w_im = $urandom;
      in_weight_next = 1'($urandom);
      in_b_re_next = 16'($urandom);
      in_b_im_next = 16'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +in=FILE +out=FILE");
    end
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end
    present(1'b0);
    present(1'b0);
    vectors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (!$feof(in_file)) begin
      fields = $fscanf(in_file, "%d %h %h %h %h %h %h %h %h %h %h %h\n", gap, v_kind, v_first, v_last,
                       v_l_re, v_l_im, v_elem, v_m_re, v_m_im, v_e, v_w_re, v_w_im);
      if (fields != 12) begin
        break;
      end
      repeat (gap) begin
        @(negedge clk);
        present(1'b0);
      end
      @(negedge clk);
      present(1'b1);
      vectors++;
    end

    repeat (PROJECTION_LATENCY + 5) begin
      @(negedge clk);
      present(1'b0);
    end
    $fclose(out_file);
    $display("tb_projection_lane: %0d entries in", vectors);
    $finish;
  end

endmodule
