# ============================================================================
# sf_cluster_func.sdc: cluster constraints, functional mode (ps, fF)
# ============================================================================

# The flow sets these in the environment. SDC_FREE_TEST_PINS=1 leaves scan_en and
# test_mode free, so that shift paths get hold repair in the flow too.
# SDC_NO_DRIVING_CELL=1 is for the session that writes the cluster's timing views,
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

# The sensor's views carry its datasheet figures at every corner, which makes
# them a typical view, so the sensor takes 10% like the SRAM.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */droop_sensor]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */droop_sensor]

# The SRAM has a typical view only, so it takes 10%. Its cells are loaded only
# where the slices are read as netlists, as in flat timing.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late  1.10 -cell_delay $sram
}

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- mesh-stop ports
set mesh_inputs  [get_ports -filter "direction == input"  ms*]
set mesh_outputs [get_ports -filter "direction == output" ms*]
set_input_delay  {*}$outside -max 420 $mesh_inputs
set_input_delay  {*}$outside -min 0   $mesh_inputs
set_output_delay {*}$outside -max 420 $mesh_outputs
set_output_delay {*}$outside -min 0   $mesh_outputs

# ---------------------------------------------------------------- AHB-Lite slave
set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$outside -max 470 $ahb_inputs
set_input_delay  {*}$outside -min 0   $ahb_inputs
set_output_delay {*}$outside -max 470 $ahb_outputs
set_output_delay {*}$outside -min 0   $ahb_outputs

# ---------------------------------------------------------------- test ports
# The chip's test wiring gets 60% of the cycle, as at the slice ports.
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 562 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 562 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# Scan data matters in shift only. In functional operation scan_en is low, so
# no flop takes its scan input, and the tester does not sample scan_out. The
# scan trace (make scan-sim-cluster) shows that each scan_in port and slice
# scan_in pin reaches only the scan input of its chain's first flop, without a
# fork. The setup checks of these paths are therefore cut in this mode; their
# hold checks stay, and shift times them in full.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_pins u_slice*/scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_n is asserted asynchronously. It clears the reset synchronizer and, while
# low, drives ahb_hreadyout high through logic. Its assertion must reach both
# within one cycle, and it has no hold relation to clk.
set_max_delay -ignore_clock_latency 937 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The sensor's alarm has no clock. It sets the catcher flop asynchronously, which
# sits beside the sensor, so the alarm is bounded to a third of a cycle and has
# no hold relation to clk.
set_max_delay -ignore_clock_latency 300 -from [get_pins u_sensor/alarm]
set_false_path -hold -from [get_pins u_sensor/alarm]
