// Unit testbench: plays projections into qrd_norm16 and logs its results
module tb_norm16;

  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        in_valid;
  logic [31:0] in_v_re;
  logic [31:0] in_v_im;
  logic        out_valid;
  logic [15:0] out_m_re;
  logic [15:0] out_m_im;
  logic [4:0]  out_e;
  logic [63:0] out_term;

  qrd_norm16 dut (.*);

  always #5 clk = !clk;

  int in_file;
  int out_file;
  int fields;
  int gap;
  int vectors;
  logic [31:0] v_re;
  logic [31:0] v_im;
  string in_name;
  string out_name;
  logic [LATENCY-1:0] expected_valid = '0;

  always @(posedge clk) begin
    expected_valid <= {expected_valid[LATENCY-2:0], in_valid};
    if (out_valid != expected_valid[LATENCY-1]) begin
      $fwrite(out_file, "latency\n");
    end
    if (out_valid) begin
      $fwrite(out_file, "%h %h %h %h\n", out_m_re, out_m_im, out_e, out_term);
    end
  end

  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +in=FILE +out=FILE");
    end
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end
    in_valid = 1'b0;
    vectors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (!$feof(in_file)) begin
      fields = $fscanf(in_file, "%d %h %h\n", gap, v_re, v_im);
      if (fields != 3) begin
        break;
      end
      repeat (gap) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_v_re = $urandom;
        in_v_im = $urandom;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_v_re = v_re;
      in_v_im = v_im;
      vectors++;
    end

    repeat (LATENCY + 4) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
    $fclose(out_file);
    $display("tb_norm16: %0d vectors in", vectors);
    $finish;
  end

endmodule
