# ============================================================================
# cts_post.tcl: repair of the cluster with the built tree
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# Chains leaf by leaf, now that the leaves exist
scan_reorder $::scan_first_chain $::scan_chains $::scan_in_format $::scan_out_format $::scan_tail_exclude
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
cluster_shift_only_setup
set_propagated_clock [all_clocks]

unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
# Hold at the slice inputs took 9,283 buffers in run C3 and stopped at the
# default cap of 20% of the instances (RSZ-0060) with 49 endpoints left.
if { ![info exists ::env(CLUSTER_CTS_NO_REPAIR)] } {
  repair_timing_helper -max_buffer_percent 40
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 4_cts
