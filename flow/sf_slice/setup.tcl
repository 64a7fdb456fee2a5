# ============================================================================
# setup.tcl: slice settings shared by the stage hooks
# ============================================================================

foreach library {scan clock vt report} {
  source $::env(FLOW_LIB)/$library.tcl
}

set_dont_use $::env(DONT_USE_CELLS)

# Scan
set ::scan_chains       4
set ::scan_in_format    {scan_in[%d]}
set ::scan_out_format   {scan_out[%d]}
set ::scan_tail_exclude {*stage1*}
set ::scan_buffer       BUFx2_ASAP7_75t_L
