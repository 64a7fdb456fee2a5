// ============================================================================
// sf_reset_sync.sv: reset synchronizer with test-mode bypass
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // ---------------------------------------------------------------- synchronizer
  // Asserts at once and releases two edges after rst_n rises. These two flops
  // and the alarm catcher are the only ones with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
