# ============================================================================
# cts_pre.tcl: SRAM clock pins off before the tree is built
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

clock_detach_macros
