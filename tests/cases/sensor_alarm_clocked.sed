# ============================================================================
# sensor_alarm_clocked.sed: sensor view with the alarm launched by clk
# ============================================================================
/pin (alarm)/,/^    }/{
  s/related_pin : "thr_droop";/related_pin : "clk";/
  s/timing_type : combinational;/timing_type : rising_edge;/
}
