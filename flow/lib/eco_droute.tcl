# ============================================================================
# eco_droute.tcl: detailed routing of an ECO database, in a session of its own
# ============================================================================

# eco_repair.tcl writes its database, with the guides of its global route,
# and runs this in a child session for every detailed routing call. Within
# one session the detailed router keeps its own copy of the design from one
# call to the next: after a call stopped on DRT-1231, the next one began
# with the violations that the stopped call had made (C16's ECO: 67 at 30%
# of the stopped call, 67 at 10% of the next, 187 after its first iteration,
# and 203 that no later iteration or pass cleared; S17d: 53). A fresh session
# reads the design from the database alone. The routed wires go back to the
# parent through a DEF.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ROUTE_ODB)
if { ![grt::have_routes] } {
  utl::error FLW 1033 "ECO routing: $::env(ECO_ROUTE_ODB) holds no global routes."
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
write_def $::env(ECO_ROUTE_DEF)
