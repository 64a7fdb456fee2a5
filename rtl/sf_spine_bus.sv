// ============================================================================
// sf_spine_bus.sv: spine pipeline register for a flit bus
// ============================================================================

module sf_spine_bus #(
  parameter int VALID_W = 4,
  parameter int DATA_W  = 80
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [VALID_W-1:0] valid_in,
  input  logic [DATA_W-1:0]  data_in,
  output logic [VALID_W-1:0] valid_out,
  output logic [DATA_W-1:0]  data_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  sf_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid_in != '0),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
