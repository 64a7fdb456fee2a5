# ============================================================================
# grid_wide_m7.tcl: one M7 supply strap over the maximum width
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] 10000 10000 10704 20000 STRIPE
write_db $::env(CASE_OUT)
