// Reset synchronizer: asynchronous assertion, release after two clock edges
module qrd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test mode hands the raw reset straight through so that scan controls it
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
