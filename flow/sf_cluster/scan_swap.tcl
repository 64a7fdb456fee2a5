# ============================================================================
# scan_swap.tcl: top flops to scan flops after floorplan
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

scan_swap scan_en

# scan_en is left free so that shift paths get hold repair. Its setup counts
# only at the shift period, so repair must not build the SE tree for 0.937 ns.
set_false_path -setup -from [get_ports scan_en]
