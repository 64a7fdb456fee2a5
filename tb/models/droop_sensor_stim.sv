// ============================================================================
// droop_sensor_stim.sv: bench controls of the sensor model
// ============================================================================

package droop_sensor_stim;

  // ---------------------------------------------------------------- set by the bench
  // The alarm follows alarm_level at once, so a bench can raise pulses shorter than a cycle.
  logic       alarm_level      = 1'b0;
  logic [9:0] temperature_code = 10'd0;

  // ---------------------------------------------------------------- set by the model
  // Thresholds as the sensor sampled them at its last rising clock.
  logic [7:0] droop_threshold;
  logic [9:0] temperature_threshold;

endpackage
