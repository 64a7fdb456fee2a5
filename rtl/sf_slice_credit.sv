// ============================================================================
// sf_slice_credit.sv: credit return for one input buffer
// ============================================================================

module sf_slice_credit #(
  parameter int DEPTH = 4,
  parameter int OWED_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic reset,
  input  logic ready,
  input  logic freed,
  output logic credit
);

  logic [OWED_W-1:0] owed;
  logic              send;

  // The full depth is owed from reset and paid out once the slice is ready.
  assign send = ready & (owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed   <= OWED_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= owed + OWED_W'(freed) - OWED_W'(send);
      credit <= send;
    end
  end

endmodule
