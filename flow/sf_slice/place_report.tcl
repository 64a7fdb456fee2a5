# ============================================================================
# place_report.tcl: slice figures and worst paths after detailed placement
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

report_figures 3_place
