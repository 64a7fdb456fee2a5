// ============================================================================
// sf_credit_return.sv: credit pulses for a receive buffer
// ============================================================================

module sf_credit_return #(
  parameter int DEPTH = 4,
  parameter int FREES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link,
  input  logic [FREES-1:0] free,
  output logic             credit
);

  localparam int COUNT_W = (DEPTH > 7) ? 4 : ((DEPTH > 3) ? 3 : 2);

  logic [COUNT_W-1:0] owed;
  logic [COUNT_W-1:0] freed;
  logic [COUNT_W-1:0] total;
  logic               send;

  // The whole depth is owed from reset and goes out one pulse a cycle once
  // the link is up. Every freed entry adds one to what is owed.
  always_comb begin
    freed = '0;
    for (int k = 0; k < FREES; k++) begin
      freed = freed + COUNT_W'(free[k]);
    end
  end

  assign total = owed + freed;
  assign send  = link && (total != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= COUNT_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= total - COUNT_W'(send);
      credit <= send;
    end
  end

endmodule
