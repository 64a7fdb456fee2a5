# ============================================================================
# sf_cluster_shift.sdc: cluster constraints, scan shift mode (ps, fF)
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Test pins
# ============================================================================

# Shift: test mode on and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester gets 60% of the shift cycle.
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 6000 $test_inputs
set_input_delay  {*}$outside -min 0    $test_inputs
set_output_delay {*}$outside -max 6000 $test_outputs
set_output_delay {*}$outside -min 0    $test_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_n is asserted asynchronously. It clears the reset synchronizer and, while
# low, drives ahb_hreadyout high through logic. Its assertion must reach both
# within one functional cycle, and it has no hold relation to clk.
set_max_delay -ignore_clock_latency 937 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The sensor's alarm has no clock. It sets the catcher flop asynchronously, which
# sits beside the sensor, so the alarm is bounded to a third of a functional
# cycle and has no hold relation to clk.
set_max_delay -ignore_clock_latency 300 -from [get_pins u_sensor/alarm]
set_false_path -hold -from [get_pins u_sensor/alarm]
