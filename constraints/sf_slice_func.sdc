# ============================================================================
# sf_slice_func.sdc: slice constraints, functional mode (ps, fF)
# ============================================================================

# The flow sets these in the environment. SDC_FREE_TEST_PINS=1 leaves scan_en and
# test_mode free, so that shift paths get hold repair in the flow too.
# SDC_NO_DRIVING_CELL=1 is for the session that writes the slice's timing views,
# because write_timing_model adds the input driver into every arc.
set free_test_pins  [expr {[info exists ::env(SDC_FREE_TEST_PINS)] && $::env(SDC_FREE_TEST_PINS)}]
set no_driving_cell [expr {[info exists ::env(SDC_NO_DRIVING_CELL)] && $::env(SDC_NO_DRIVING_CELL)}]

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Port drivers and loads
# ============================================================================

if {!$no_driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Test pins
# ============================================================================

if {!$free_test_pins} {
  # Scan shift and test mode are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Port budgets
# ============================================================================

# Every port is registered inside the slice. The top takes 60% of the cycle on
# each side of the boundary, counted from the mean clock arrival at the slice's
# registers. This covers the channels, rst_n, alarm, ready, cfg_bias, evt_* and
# the test ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 562 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 562 $outputs
set_output_delay {*}$outside -min 0   $outputs
