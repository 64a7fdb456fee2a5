# ============================================================================
# scan_stitch.tcl: slice scan chains by location after global placement
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# scan_en and test_mode stay free in the flow, so shift paths get hold repair
scan_stitch $::scan_chains $::scan_in_format $::scan_out_format $::scan_tail_exclude \
  $::scan_buffer
global_connect
estimate_parasitics -placement
