// ============================================================================
// droop_sensor.sv: port stub of the droop and thermal sensor
// ============================================================================

module droop_sensor (
  input  logic       clk,
  input  logic [7:0] thr_droop,
  input  logic [9:0] thr_temp,
  output logic [9:0] temp_code,
  output logic       alarm
);

endmodule
