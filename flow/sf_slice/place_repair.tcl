# ============================================================================
# place_repair.tcl: setup repair of the placed slice
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
