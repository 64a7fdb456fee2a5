// ============================================================================
// sf_reset_dist.sv: reset distribution register
// ============================================================================

module sf_reset_dist (
  input  logic clk,
  input  logic rst_n,
  output logic rst_dist_q
);

  // Registers of one level copy the same signal, so synthesis is kept from
  // merging them. Each is placed with the loads that it resets.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_dist_q <= rst_n;
  end

endmodule
