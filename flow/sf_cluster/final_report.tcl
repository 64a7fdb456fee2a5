# ============================================================================
# final_report.tcl: routed cluster timing with parasitics at each corner
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_figures 6_final
