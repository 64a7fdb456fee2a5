# ============================================================================
# eco_extract.tcl: parasitics of a routed ECO database, in a session of its own
# ============================================================================

# eco_repair.tcl writes its database and runs this in a child session, since
# extract_parasitics reorders the wires of the session's database, and a
# database written after it gave a DEF whose reordered paths lost 11 M2
# shapes in the GDS (run S15e, sign-off's lvs). The extraction is that of the
# final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) $::env(ECO_EXTRACT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
