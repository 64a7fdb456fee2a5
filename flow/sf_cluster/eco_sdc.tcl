# ============================================================================
# eco_sdc.tcl: the cluster's own cuts, which the ECO stage adds when it reads
# the SDC again (flow/lib/eco.tcl)
# ============================================================================

# The shift-only setup cuts of setup.tcl, as after the clock tree
proc block_sdc_cuts { } {
  cluster_shift_only_setup
}
