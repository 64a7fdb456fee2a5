// ============================================================================
// sf_cluster_scan.vlt: Verilator settings of the cluster scan bench
// ============================================================================

`verilator_config

// The slice netlist is verilated once, not eight times
hier_block -module "sf_slice"
