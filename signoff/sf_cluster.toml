# ============================================================================
# sf_cluster.toml: sign-off configuration of the cluster top level
# ============================================================================

include = "signoff/sf_cluster.limits.toml"
design  = "designs/sf_cluster.json"

[vars]
results = "build/flow/sf_cluster/results/asap7/sf_cluster/base"
slice   = "build/flow/sf_slice/results/asap7/sf_slice/base"

# ============================================================================
# Layout from the flow
# ============================================================================

# The synthesized netlist comes before scan insertion.
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sf_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_cluster_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The mesh and AHB-Lite budgets of the specification hold in shift too. The
# test ports get 60% of the cycle, and rst_n is bounded by set_max_delay.
[[timing.port]]
name      = "ms*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.562]
output_ns = [0.0, 0.562]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Macros
# ============================================================================

# The slices' SRAMs, which the RTL of the slice instantiates.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

# The sensor is a black box, and its model reads the testbench's settings.
[[macro]]
name  = "droop_sensor"
lef   = "views/droop_sensor.lef"
lib   = { SS = "views/droop_sensor_ss.lib", TT = "views/droop_sensor_tt.lib", FF = "views/droop_sensor_ff.lib" }
model = ["tb/models/droop_sensor_stim.sv", "tb/models/droop_sensor.sv"]

# The hardened slice, from its own flow's abstract and one timing view a corner.
[[macro]]
name = "sf_slice"
lef  = "$slice/sf_slice.lef"
gds  = "$slice/6_final.gds"
lib  = { slow = "$slice/sf_slice_slow.lib", typical = "$slice/sf_slice_typical.lib", fast = "$slice/sf_slice_fast.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched by location after placement. The scan ports stand in the RTL with their outputs tied low."

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer in sf_reset_sync."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset distribution directly while the clock is under its control."

# The alarm reaches only the catcher's asynchronous set. The catcher holds its
# value until the synchronizer has the alarm, so it feeds its own input and
# neither the synchronizer nor the reset scheme fits its structure.
[[crossing]]
scheme = "other"
from   = ["u_sensor.alarm"]
reason = "The droop alarm is asynchronous and drives only the asynchronous set of the catcher flop in sf_sensor_if, which keeps a pulse shorter than a cycle. The catcher's output enters the two-flop sf_sync beside the sensor, and the catcher clears synchronously once the second stage is high and the alarm is low. The alarm latency script and the sub-cycle pulse run of the testbench cover it."

# ============================================================================
# Own checks
# ============================================================================

# The sensor views against the sensor's datasheet figures, with an SS view
# whose hold was typed as 4 ps.
[[fault]]
name    = "sensor_view_hold"
build   = "cp tests/cases/droop_sensor_ss_hold.lib views/droop_sensor_ss.lib"
command = "openroad -no_init -exit scripts/check_sensor_views.tcl"
says    = "needs hold 4.0 ps, not 40.0"

# ============================================================================
# Committed views
# ============================================================================

# CI synthesizes the cluster against this snapshot of the slice's views.
[[rebuilt]]
committed = "views/sf_slice/sf_slice_*.lib"
built     = "$slice/sf_slice_*.lib"

[[rebuilt]]
committed = "views/sf_slice/sf_slice.lef"
built     = "$slice/sf_slice.lef"
