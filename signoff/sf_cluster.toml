# ============================================================================
# sf_cluster.toml: sign-off configuration of the cluster top level
# ============================================================================

# The bump feed points are generated from the built grid by
# flow/sf_cluster/bumps.tcl ('make cluster-bumps').
include = ["signoff/sf_cluster.limits.toml", "signoff/sf_cluster.bumps.toml"]
design  = "designs/sf_cluster.json"

[vars]
results = "build/flow/sf_cluster/results/asap7/sf_cluster/base"
final   = "build/flow/sf_cluster/results/asap7/sf_cluster/eco"
slice   = "build/flow/sf_slice/results/asap7/sf_slice/eco"

# ============================================================================
# Layout from the flow
# ============================================================================

# The synthesized netlist comes before scan insertion. The layout is the
# routed base after the ECO stage (make cluster-eco).
[files]
synth = "$results/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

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

# Functional mode cuts the setup checks of scan data (the SDC says why), so
# sign-off reads the scan inputs as asynchronous there.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "In functional mode scan_en is held low, so no flop takes its scan input and scan data is never captured. Each scan_in port reaches only the scan input of its chain's first flop or slice pin, as the scan trace shows. Shift mode times these paths in full."

# The sensor's timing view gives the alarm an arc from thr_droop, so that
# STA times the alarm wire against its 300 ps bound. Sign-off then reads the
# alarm as timed from the threshold registers and finds no crossing there,
# so it has no entry. The alarm's asynchronous capture by the catcher flop
# in sf_sensor_if is covered by the alarm latency script and the testbench's
# sub-cycle pulse run.

# ============================================================================
# Goals
# ============================================================================

# The cluster accepts two requests a cycle on uniformly hashed lines too, not
# only in the workload mix that the locked goal reads.
[[goal]]
figure = "bench_dac_uniform_accepts_per_kcycle"
min    = 2000

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
          "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
          "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
          "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]",
          "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
          "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "The slave decodes only address bits 11:0 and ignores HBURST and HPROT. HTRANS[1] alone tells a transfer from IDLE and BUSY, which both get a zero-wait OKAY. No register has a field at write-data bits 15:8 and 31:26 (interface, AHB-Lite register map)."

[[allow]]
what   = "unread_input"
names  = ["ms0_req_flit[0]", "ms0_req_flit[1]", "ms0_req_flit[2]",
          "ms0_req_flit[3]", "ms0_req_flit[4]", "ms0_req_flit[5]",
          "ms0_req_flit[62]", "ms0_req_flit[63]", "ms0_req_flit[64]",
          "ms0_req_flit[65]", "ms0_req_flit[66]", "ms0_req_flit[67]",
          "ms0_req_flit[68]", "ms0_req_flit[69]", "ms0_req_flit[70]",
          "ms0_req_flit[71]", "ms0_req_flit[72]", "ms0_req_flit[73]",
          "ms0_req_flit[74]", "ms0_req_flit[75]", "ms0_req_flit[76]",
          "ms0_req_flit[77]", "ms0_req_flit[78]", "ms0_req_flit[79]",
          "ms1_req_flit[0]", "ms1_req_flit[1]", "ms1_req_flit[2]",
          "ms1_req_flit[3]", "ms1_req_flit[4]", "ms1_req_flit[5]",
          "ms1_req_flit[62]", "ms1_req_flit[63]", "ms1_req_flit[64]",
          "ms1_req_flit[65]", "ms1_req_flit[66]", "ms1_req_flit[67]",
          "ms1_req_flit[68]", "ms1_req_flit[69]", "ms1_req_flit[70]",
          "ms1_req_flit[71]", "ms1_req_flit[72]", "ms1_req_flit[73]",
          "ms1_req_flit[74]", "ms1_req_flit[75]", "ms1_req_flit[76]",
          "ms1_req_flit[77]", "ms1_req_flit[78]", "ms1_req_flit[79]",
          "ms0_ack0_flit[47]", "ms0_ack0_flit[48]", "ms0_ack0_flit[49]",
          "ms0_ack0_flit[50]", "ms0_ack0_flit[51]", "ms0_ack0_flit[52]",
          "ms0_ack0_flit[53]", "ms0_ack0_flit[54]", "ms0_ack0_flit[55]",
          "ms0_ack0_flit[56]", "ms0_ack0_flit[57]", "ms0_ack0_flit[58]",
          "ms0_ack0_flit[59]", "ms0_ack0_flit[60]", "ms0_ack0_flit[61]",
          "ms0_ack0_flit[62]", "ms0_ack0_flit[63]", "ms0_ack0_flit[64]",
          "ms0_ack0_flit[65]", "ms0_ack0_flit[66]", "ms0_ack0_flit[67]",
          "ms0_ack0_flit[68]", "ms0_ack0_flit[69]", "ms0_ack0_flit[70]",
          "ms0_ack0_flit[71]", "ms0_ack0_flit[72]", "ms0_ack0_flit[73]",
          "ms0_ack0_flit[74]", "ms0_ack0_flit[75]", "ms0_ack0_flit[76]",
          "ms0_ack0_flit[77]", "ms0_ack0_flit[78]", "ms0_ack0_flit[79]",
          "ms0_ack1_flit[47]", "ms0_ack1_flit[48]", "ms0_ack1_flit[49]",
          "ms0_ack1_flit[50]", "ms0_ack1_flit[51]", "ms0_ack1_flit[52]",
          "ms0_ack1_flit[53]", "ms0_ack1_flit[54]", "ms0_ack1_flit[55]",
          "ms0_ack1_flit[56]", "ms0_ack1_flit[57]", "ms0_ack1_flit[58]",
          "ms0_ack1_flit[59]", "ms0_ack1_flit[60]", "ms0_ack1_flit[61]",
          "ms0_ack1_flit[62]", "ms0_ack1_flit[63]", "ms0_ack1_flit[64]",
          "ms0_ack1_flit[65]", "ms0_ack1_flit[66]", "ms0_ack1_flit[67]",
          "ms0_ack1_flit[68]", "ms0_ack1_flit[69]", "ms0_ack1_flit[70]",
          "ms0_ack1_flit[71]", "ms0_ack1_flit[72]", "ms0_ack1_flit[73]",
          "ms0_ack1_flit[74]", "ms0_ack1_flit[75]", "ms0_ack1_flit[76]",
          "ms0_ack1_flit[77]", "ms0_ack1_flit[78]", "ms0_ack1_flit[79]",
          "ms1_ack0_flit[47]", "ms1_ack0_flit[48]", "ms1_ack0_flit[49]",
          "ms1_ack0_flit[50]", "ms1_ack0_flit[51]", "ms1_ack0_flit[52]",
          "ms1_ack0_flit[53]", "ms1_ack0_flit[54]", "ms1_ack0_flit[55]",
          "ms1_ack0_flit[56]", "ms1_ack0_flit[57]", "ms1_ack0_flit[58]",
          "ms1_ack0_flit[59]", "ms1_ack0_flit[60]", "ms1_ack0_flit[61]",
          "ms1_ack0_flit[62]", "ms1_ack0_flit[63]", "ms1_ack0_flit[64]",
          "ms1_ack0_flit[65]", "ms1_ack0_flit[66]", "ms1_ack0_flit[67]",
          "ms1_ack0_flit[68]", "ms1_ack0_flit[69]", "ms1_ack0_flit[70]",
          "ms1_ack0_flit[71]", "ms1_ack0_flit[72]", "ms1_ack0_flit[73]",
          "ms1_ack0_flit[74]", "ms1_ack0_flit[75]", "ms1_ack0_flit[76]",
          "ms1_ack0_flit[77]", "ms1_ack0_flit[78]", "ms1_ack0_flit[79]",
          "ms1_ack1_flit[47]", "ms1_ack1_flit[48]", "ms1_ack1_flit[49]",
          "ms1_ack1_flit[50]", "ms1_ack1_flit[51]", "ms1_ack1_flit[52]",
          "ms1_ack1_flit[53]", "ms1_ack1_flit[54]", "ms1_ack1_flit[55]",
          "ms1_ack1_flit[56]", "ms1_ack1_flit[57]", "ms1_ack1_flit[58]",
          "ms1_ack1_flit[59]", "ms1_ack1_flit[60]", "ms1_ack1_flit[61]",
          "ms1_ack1_flit[62]", "ms1_ack1_flit[63]", "ms1_ack1_flit[64]",
          "ms1_ack1_flit[65]", "ms1_ack1_flit[66]", "ms1_ack1_flit[67]",
          "ms1_ack1_flit[68]", "ms1_ack1_flit[69]", "ms1_ack1_flit[70]",
          "ms1_ack1_flit[71]", "ms1_ack1_flit[72]", "ms1_ack1_flit[73]",
          "ms1_ack1_flit[74]", "ms1_ack1_flit[75]", "ms1_ack1_flit[76]",
          "ms1_ack1_flit[77]", "ms1_ack1_flit[78]", "ms1_ack1_flit[79]"]
reason = "Request bits 79:62 and address bits 5:0 are ignored, and ack bits 79:47 at the mesh ports are ignored (interface, flit layouts)."

# ============================================================================
# Own checks
# ============================================================================

# The sensor views against the sensor's datasheet figures, with an SS view
# whose hold was typed as 4 ps.
[[fault]]
name    = "sensor_view_hold"
build   = "cp tests/cases/droop_sensor_ss_hold.lib views/droop_sensor_ss.lib"
command = "openroad -no_init -exit scripts/check_sensor_views.tcl"
says    = "has hold 4.0 ps in the view, not the datasheet's 40.0"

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
