# ============================================================================
# final_report.tcl: routed slice timing with parasitics at each corner
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# The stock report reads the SPEF once for all corners, which left fast-corner
# hold about 6 ps off sign-off. Each corner reads it for itself.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_figures 6_final
