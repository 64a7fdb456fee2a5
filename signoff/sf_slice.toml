# ============================================================================
# sf_slice.toml: sign-off configuration of the slice
# ============================================================================

include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

[vars]
results = "build/flow/sf_slice/results/asap7/sf_slice/base"
final   = "build/flow/sf_slice/results/asap7/sf_slice/eco"

# ============================================================================
# Layout from the flow
# ============================================================================

# The synthesized netlist comes before scan insertion. The layout is the
# routed base with the Vt swaps of the timing ECO (make slice-eco).
[files]
synth = "$results/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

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

# ============================================================================
# Structure
# ============================================================================

# A request flit's address bits 5:0 lie inside the 64-byte line and bits 79:62
# are unused, as is bit 47 of an ack flit (interface, flit layouts). The slice
# has no test-mode bypass, so test_mode is read only at the top.
[[allow]]
what   = "unread_input"
names  = ["in0_flit[0]", "in0_flit[1]", "in0_flit[2]", "in0_flit[3]", "in0_flit[4]",
          "in0_flit[5]", "in0_flit[62]", "in0_flit[63]", "in0_flit[64]",
          "in0_flit[65]", "in0_flit[66]", "in0_flit[67]", "in0_flit[68]",
          "in0_flit[69]", "in0_flit[70]", "in0_flit[71]", "in0_flit[72]",
          "in0_flit[73]", "in0_flit[74]", "in0_flit[75]", "in0_flit[76]",
          "in0_flit[77]", "in0_flit[78]", "in0_flit[79]", "in1_flit[0]", "in1_flit[1]",
          "in1_flit[2]", "in1_flit[3]", "in1_flit[4]", "in1_flit[5]", "in1_flit[62]",
          "in1_flit[63]", "in1_flit[64]", "in1_flit[65]", "in1_flit[66]",
          "in1_flit[67]", "in1_flit[68]", "in1_flit[69]", "in1_flit[70]",
          "in1_flit[71]", "in1_flit[72]", "in1_flit[73]", "in1_flit[74]",
          "in1_flit[75]", "in1_flit[76]", "in1_flit[77]", "in1_flit[78]",
          "in1_flit[79]", "ack0_flit[47]", "ack1_flit[47]", "test_mode"]
reason = "Flit bits that the interface leaves unused or below the line address, and test_mode, which the slice does not read."
