# ============================================================================
# eco_def.tcl: the ECO's routed DEF read into the variant's database
# ============================================================================

# The DEF is the routed slice with the ECO's Vt swaps, so every net must
# arrive with its wires.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco.def

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
       [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 968 "ECO: $unrouted signal nets of the DEF have no wires."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
