# ============================================================================
# relink.tcl: routed cluster read again with the final slice views
# ============================================================================

# Run C3 was placed and routed against the slice's views from its clock-tree
# database, whose obstructions are up to 0.9 um smaller than those of the
# routed slice. Its DEF is read with the final abstract, so that the
# database names the slice as sign-off and the slice's GDS draw it. The top
# nets that run where only the final abstract is blocked are listed by
# relink_nets.py and left as they are: routed again in the same session, they
# did not converge (4,237 markers after the first iteration).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(RELINK_BASE_RESULTS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $base/6_final.def

set master [[ord::get_db] findMaster sf_slice]
set box [lindex [$master getObstructions] 0]
utl::info FLW 953 [format "sf_slice obstruction from the final abstract: %.3f %.3f %.3f %.3f um" \
  [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
  [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]

write_db $::env(RESULTS_DIR)/6_final.odb
