// Two-stage reset synchronizer for assertion and release.
module lae_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Test mode takes the pin directly, so that the tester controls reset in capture.
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
