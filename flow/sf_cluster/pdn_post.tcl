# ============================================================================
# pdn_post.tcl: steps after the power grid
# ============================================================================

source $::env(FLOW_BLOCK)/slice_straps.tcl
source $::env(FLOW_BLOCK)/keepout.tcl
