# ============================================================================
# eco_sdc.tcl: the slice's own cut, which the ECO stage adds when it reads
# the SDC again (flow/lib/eco.tcl)
# ============================================================================

# scan_en is left free so that shift paths get hold repair; its setup counts
# only at the shift period, as scan_swap.tcl set it after the floorplan.
proc block_sdc_cuts { } {
  set_false_path -setup -from [get_ports scan_en]
}
