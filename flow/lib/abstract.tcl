# ============================================================================
# abstract.tcl: abstract LEF and one corner's timing view
# ============================================================================

# One corner is loaded a session. With several, every view got the slow
# clock-to-output, which hides hold misses at the level above.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# An earlier stage (ABSTRACT_ODB) lets the top start before the slice is
# routed, with estimated parasitics.
set odb 6_final.odb
if { [info exists ::env(ABSTRACT_ODB)] } {
  set odb $::env(ABSTRACT_ODB)
}
read_db $::env(RESULTS_DIR)/$odb
source $::env(LAYER_PARASITICS_FILE)
if { $odb == "6_final.odb" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts an input's driving cell into every arc (25 ps on
# the clock port), so the project's SDC is read without it.
set ::env(SDC_NO_DRIVING_CELL) 1
set ::env(SDC_FREE_TEST_PINS) 0
set sdc $::env(FLOW_SDC)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef

# The abstract's obstructions stop short of the outline where the block has no
# metal, which left strips of 1.08 um and 0.8 um along the slice's west and
# east edges open on M1 to M6, and the top routed port nets up them for
# 160 um (run C6). Each of M1 to M6 is obstructed over the whole outline.
set die [[ord::get_db_block] getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set lef_file $::env(RESULTS_DIR)/$design.lef
set in [open $lef_file]
set text [read $in]
close $in
set whole "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append whole "    LAYER $layer ;\n     RECT  $outline ;\n"
}
if { [regsub -line {^  OBS\n} $text $whole text] != 1 } {
  utl::error FLW 907 "The abstract of $design has no single OBS section."
}
set out [open $lef_file w]
puts -nonewline $out $text
close $out
