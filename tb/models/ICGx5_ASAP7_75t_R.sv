// ============================================================================
// ICGx5_ASAP7_75t_R.sv: behavioural drive-5 clock gate for simulation
// ============================================================================

module ICGx5_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
