# ============================================================================
# cts_post.tcl: SRAM clock pins back, then repair with the built tree
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

clock_attach_macros BUFx12f_ASAP7_75t_L
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The platform's *xp* pattern bars the HB delay cells, which do a hold fix
# in one cell where BUFx2 takes several
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 4_cts
