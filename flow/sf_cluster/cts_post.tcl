# ============================================================================
# cts_post.tcl: repair of the cluster with the built tree
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
cluster_shift_only_setup
set_propagated_clock [all_clocks]

unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
if { ![info exists ::env(CLUSTER_CTS_NO_REPAIR)] } {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 4_cts
