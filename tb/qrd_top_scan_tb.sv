// Shift flush of the top's scan chains on a netlist, with the tiles as
// pass-throughs. Each chain gets its own random stream at scan_in, and the
// bench finds the delay at which scan_out repeats it. Every chain must repeat
// its stream exactly, the lengths must differ by at most one flop, and they
// must add up to the netlist's scan flops (+flops=N).
`timescale 1ns/1ps

module qrd_top_scan_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 1200;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        stream [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  qrd_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .snap_tdata     ('0),
    .snap_tvalid    (1'b0),
    .snap_tready    (),
    .snap_tlast     (1'b0),
    .snap_tid       (1'b0),
    .sig_data       ('0),
    .sig_valid      (1'b0),
    .sig_ready      (),
    .cancel_data    ('0),
    .cancel_valid   (1'b0),
    .cancel_ready   (),
    .weight_tdata   (),
    .weight_tvalid  (),
    .weight_tready  (1'b0),
    .weight_tlast   (),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift at 25 MHz, new bits after each rising edge, sampled before the next
  initial begin
    int flops;
    int total;
    int shortest;
    int longest;
    int failures;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("FAIL no +flops=N");
      $finish;
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) stream[k][t] = 1'($urandom);
    end

    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stream[k][t];
      #19;
      for (int k = 0; k < CHAINS; k++) seen[k][t] = scan_out[k];
      clk = 1'b1;
      #20;
      clk = 1'b0;
      #1;
    end

    // Chain length: the least delay at which scan_out repeats scan_in for the rest of the run
    total = 0;
    shortest = CYCLES;
    longest = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      length = -1;
      for (int delay = 1; delay <= CYCLES / 2 && length < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < CYCLES; t++) begin
          if (seen[k][t] !== stream[k][t - delay]) match = 1'b0;
        end
        if (match) length = delay;
      end
      if (length < 0) begin
        $display("FAIL chain %0d: scan_out never repeats scan_in", k);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", k, length);
        total += length;
        if (length < shortest) shortest = length;
        if (length > longest) longest = length;
      end
    end

    if (failures == 0 && total != flops) begin
      $display("FAIL chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0 && longest - shortest > 1) begin
      $display("FAIL chain lengths %0d to %0d", shortest, longest);
      failures++;
    end
    if (failures == 0) $display("PASS %0d chains, %0d flops, %0d to %0d a chain", CHAINS, total, shortest, longest);
    $finish;
  end

endmodule

// Kit clock gate, a latch open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
