// Reset synchronizer with clocked assertion and release.
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Both edges of the reset are taken on the clock, so that outputs gated by
  // it change only after a clock edge and never in mid-cycle.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_async_n;
    sync_stage2 <= sync_stage1;
  end

  // Test bypass
  assign rst_sync_n = test_mode ? rst_async_n : sync_stage2;

endmodule
