# ============================================================================
# route_pre.tcl: hold margin of the repair after global routing
# ============================================================================

# Repair after global routing brought hold to +6 ps, and the routed slice
# then read -20.4 ps at FF on 213 scan-shift paths whose clock branches the
# router lengthened (run S11). The repair at this stage aims 25 ps above
# zero; the clock tree stage keeps the flow's margin.
set ::env(HOLD_SLACK_MARGIN) 25
