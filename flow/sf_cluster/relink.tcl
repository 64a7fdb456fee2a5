# ============================================================================
# relink.tcl: routed cluster read again with the final slice views
# ============================================================================

# Run C3 was placed and routed against the slice's views from its clock-tree
# database, whose obstructions are up to 0.9 um smaller than those of the
# routed slice. Its DEF is read with the final abstract, so that the
# database names the slice as sign-off and the slice's GDS draw it. The nets
# that run where only the final abstract is blocked (relink_nets.py) are
# routed again.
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

# ---------------------------------------------------------------- routing
set block [ord::get_db_block]
set handle [open $::env(RELINK_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 954 "no net $name to route again"
  }
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 955 "[llength $names] nets routed again"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/6_relink_congestion.rpt

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_relink_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
