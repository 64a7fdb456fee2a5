# ============================================================================
# floorplan_turn_sram.tcl: turn one SRAM away from its channel
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
write_db $::env(CASE_OUT)
