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

  // ---------------------------------------------------------------- datasheet figures
  localparam realtime CodeValid      = 300ps;
  localparam realtime ThresholdSetup = 180ps;
  localparam realtime ThresholdHold  = 40ps;

  // ---------------------------------------------------------------- alarm
  assign alarm = alarm_level;

  // ---------------------------------------------------------------- temperature code
  always_ff @(posedge clk) begin
    temp_code <= #(CodeValid) temperature_code;
  end

  // ---------------------------------------------------------------- thresholds
  always_ff @(posedge clk) begin
    droop_threshold       <= thr_droop;
    temperature_threshold <= thr_temp;
  end

  // ---------------------------------------------------------------- threshold window
  // A threshold that moves less than 180 ps before or 40 ps after a rising
  // clock is an error. A move in the clock's own time step is a zero-delay
  // register of RTL or netlist simulation and is allowed.
  realtime clock_time     = -1.0e9;
  realtime threshold_time = -1.0e9;

  always @(posedge clk) begin
    if ($realtime != threshold_time && $realtime - threshold_time < ThresholdSetup) begin
      $error("droop_sensor: a threshold moved %0.3f before the clock, inside its setup time",
             $realtime - threshold_time);
    end
    clock_time = $realtime;
  end

  always @(thr_droop or thr_temp) begin
    if ($realtime != clock_time && $realtime - clock_time < ThresholdHold) begin
      $error("droop_sensor: a threshold moved %0.3f after the clock, inside its hold time",
             $realtime - clock_time);
    end
    threshold_time = $realtime;
  end

endmodule
