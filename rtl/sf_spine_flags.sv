// ============================================================================
// sf_spine_flags.sv: spine pipeline register for single-bit signals
// ============================================================================

module sf_spine_flags #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] flags_in,
  output logic [WIDTH-1:0] flags_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_out <= '0;
    end else begin
      flags_out <= flags_in;
    end
  end

endmodule
