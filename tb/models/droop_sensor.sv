// ============================================================================
// droop_sensor.sv: behavioural model of the droop and thermal sensor
// ============================================================================

module droop_sensor (
  input  logic       clk,
  input  logic [7:0] thr_droop,
  input  logic [9:0] thr_temp,
  output logic [9:0] temp_code,
  output logic       alarm
);

  import droop_sensor_stim::*;

  // ---------------------------------------------------------------- alarm
  assign alarm = alarm_level;

  // ---------------------------------------------------------------- temperature code
  always_ff @(posedge clk) begin
    temp_code <= temperature_code;
  end

  // ---------------------------------------------------------------- thresholds
  always_ff @(posedge clk) begin
    droop_threshold       <= thr_droop;
    temperature_threshold <= thr_temp;
  end

endmodule
