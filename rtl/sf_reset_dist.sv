// ============================================================================
// sf_reset_dist.sv: second-level reset distribution register
// ============================================================================

module sf_reset_dist (
  input  logic clk,
  input  logic rst_n,
  output logic rst_dist_q
);

  // Every second-level register copies the same first-level one, so synthesis
  // is kept from merging them. Each is placed with the group that it resets.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_dist_q <= rst_n;
  end

endmodule
