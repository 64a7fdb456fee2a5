# ============================================================================
# route_pre.tcl: hold margin and congested incremental routes
# ============================================================================

# Repair after global routing brought hold to +6 ps, and the routed slice
# then read -20.4 ps at FF on 213 scan-shift paths whose clock branches the
# router lengthened (run S11). The repair at this stage aims 25 ps above
# zero; the clock tree stage keeps the flow's margin.
set ::env(HOLD_SLACK_MARGIN) 25

# ---------------------------------------------------------------- incremental routes
# The logic below the SRAMs fills 10 um bins to 60 to 82% with the 24-entry
# pending table. The full global route of run S18 ended without overflow
# after three extra iterations, but the incremental route after repair_design
# (189 buffers, cells moved up to 18.5 um) stopped on GRT-0116, since an
# incremental route makes no extra iterations. An incremental route that ends
# congested is followed by a full route of the block, which makes them.
rename ::global_route ::slice_global_route
proc ::global_route { args } {
  if { [lsearch -exact $args -end_incremental] < 0 } {
    return [uplevel 1 [list ::slice_global_route {*}$args]]
  }
  if { ![catch { uplevel 1 [list ::slice_global_route {*}$args] } result options] } {
    return $result
  }
  if { ![string match "*GRT-0116*" $result] } {
    return -options $options $result
  }
  utl::warn FLW 1021 "Incremental global route ended with congestion; the whole block is routed again."
  return [uplevel 1 [list ::slice_global_route {*}$::env(GLOBAL_ROUTE_ARGS)]]
}
