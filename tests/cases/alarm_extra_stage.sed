# Alarm catcher followed by one more register before the synchronizer
/^  logic alarm_caught;$/a\
  logic alarm_caught_late;\
\
  always_ff @(posedge clk) begin\
    alarm_caught_late <= alarm_caught;\
  end
s/\.d     (alarm_caught),/.d     (alarm_caught_late),/
