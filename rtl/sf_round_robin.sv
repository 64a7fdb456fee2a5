// ============================================================================
// sf_round_robin.sv: round-robin arbiter, grant always taken
// ============================================================================

module sf_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;

  // ---------------------------------------------------------------- grant
  // Requesters above the last grant go first, else the lowest requester.
  assign masked = request & after_last;
  assign grant  = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (request != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
