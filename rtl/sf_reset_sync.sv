// ============================================================================
// sf_reset_sync.sv: reset synchronizer and first distribution level
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_west_n,
  output logic rst_east_n
);

  logic stage1;
  logic stage2;
  logic released_n;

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

  assign released_n = test_mode ? rst_n : stage2;

  // ---------------------------------------------------------------- first distribution level
  // The two registers are logically equal, so synthesis is kept from merging
  // them. The east one is placed past the sensor keep-out and is that path's
  // spine register.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_west_n <= released_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_east_n <= released_n;
  end

endmodule
