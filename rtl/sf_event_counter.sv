// ============================================================================
// sf_event_counter.sv: 32-bit event counter with clear
// ============================================================================

module sf_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  logic count_clk;

  // Reset opens the gate too, since the reset is synchronous.
  sf_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // A pulse in the cycle of a clear is counted, so the counter then reads 1.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {31'd0, event_pulse};
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
