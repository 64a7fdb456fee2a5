// ============================================================================
// sf_sensor_if.sv: sensor thresholds, temperature and alarm capture
// ============================================================================

module sf_sensor_if (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        thresh_write,
  input  logic [17:0] thresh_data,
  output logic [9:0]  temperature,

  // sensor pins
  output logic [7:0]  thr_droop,
  output logic [9:0]  thr_temp,
  input  logic [9:0]  temp_code,
  input  logic        sensor_alarm,

  // synchronized alarm to the slices and the status register
  output logic        alarm
);

  // ---------------------------------------------------------------- thresholds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_droop <= 8'h40;
      thr_temp  <= 10'h3C0;
    end else if (thresh_write) begin
      thr_droop <= thresh_data[7:0];
      thr_temp  <= thresh_data[17:8];
    end
  end

  // ---------------------------------------------------------------- temperature
  // The code is valid 300 ps after the sensor's clock pin, so it is taken at
  // the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temperature <= '0;
    end else begin
      temperature <= temp_code;
    end
  end

  // ---------------------------------------------------------------- alarm catcher
  // Non-scan flop set by the raw alarm, so a pulse shorter than a cycle is
  // kept. It clears once the synchronizer holds the alarm, and in reset,
  // so that no stale catch survives a reset.
  logic alarm_caught;

  always_ff @(posedge clk or posedge sensor_alarm) begin
    if (sensor_alarm) begin
      alarm_caught <= 1'b1;
    end else if (alarm || !rst_n) begin
      alarm_caught <= 1'b0;
    end
  end

  sf_sync #(
    .WIDTH (1)
  ) u_alarm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alarm_caught),
    .q     (alarm)
  );

endmodule
