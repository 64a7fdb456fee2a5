# ============================================================================
# scan_swap.tcl: top flops to scan flops after floorplan
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

scan_swap scan_en

cluster_shift_only_setup
