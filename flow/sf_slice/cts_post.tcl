# ============================================================================
# cts_post.tcl: SRAM clock pins back, then repair with the built tree
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

clock_attach_macros BUFx12f_ASAP7_75t_L

# Chains leaf by leaf, now that the leaves exist
scan_reorder 0 $::scan_chains $::scan_in_format $::scan_out_format $::scan_tail_exclude
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The platform's *xp* pattern bars the HB delay cells, which do a hold fix
# in one cell where BUFx2 takes several
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

# Hold aims at the 25 ps of the repair after global routing (route_pre.tcl)
# already here. Nearly every scan input lies 10 to 25 ps above zero at both
# stages, and a fix here takes a fraction of the time that it takes on
# global-route parasitics (run S12: 1.6 hours there).
set ::env(HOLD_SLACK_MARGIN) 25
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 4_cts
