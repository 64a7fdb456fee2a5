# ============================================================================
# eco.tcl: Vt swaps on the routed slice
# ============================================================================

# The routed slice missed setup by up to 45.5 ps in S2 to S3 of the lookup
# (run S9). A swap between Vt flavours keeps each cell's footprint and pins,
# so the routing stands and only the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
# The flow's own SDC of the routed stage, with its shift-only setup cut
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
report_figures 6_eco_before

# Only Vt swaps: sizing, buffering, pin swaps and cloning would move pins.
# The resizer's swaps call the global router's callbacks, which crash (signal
# 11 in GlobalRouter::addDirtyNet) unless an incremental session is open.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -verbose
global_route -end_incremental
report_figures 6_eco_after

# The final stage of this variant starts from the filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
