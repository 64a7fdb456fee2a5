# ============================================================================
# sf_slice.toml: sign-off configuration of the slice
# ============================================================================

include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

[vars]
results = "build/flow/sf_slice/results/asap7/sf_slice/base"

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
sdc  = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every port is registered inside the slice, and the top takes 60% of the
# cycle on each side of the boundary.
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

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched by location after placement. The scan ports stand in the RTL with their outputs tied low."
