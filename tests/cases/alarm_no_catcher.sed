# Alarm catcher without its asynchronous set, sampling the pin at the edge
s/always_ff @(posedge clk or posedge sensor_alarm) begin/always_ff @(posedge clk) begin/
