# ============================================================================
# floorplan.tcl: slice rows, sensor and spine rows
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

set block $cluster::block
set dbu   $cluster::dbu

# ---------------------------------------------------------------- slices
# Slices 0 to 3 form the north row with their pins facing down onto the spine.
# The south row is mirrored about x so that its pins face up.
set slices 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sf_slice" } {
    continue
  }
  if { ![regexp {u_slice([0-7])$} [$inst getName] -> index] } {
    utl::error FLW 933 "slice instance [$inst getName] has no index"
  }
  set x [lindex $cluster::column_x [expr {$index % 4}]]
  if { $index < 4 } {
    place_macro -macro_name [$inst getName] -location [list $x $cluster::north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $cluster::south_y] -orientation MX
  }
  incr slices
}
if { $slices != 8 } {
  utl::error FLW 934 "found $slices slices, expected 8"
}

# ---------------------------------------------------------------- sensor
set sensor [lindex [get_cells -filter "ref_name == droop_sensor"] 0]
if { $sensor == "" } {
  utl::error FLW 935 "droop_sensor is not instantiated"
}
place_macro -macro_name [get_full_name $sensor] \
  -location [list $cluster::sensor_x $cluster::sensor_y] -orientation R0

# ---------------------------------------------------------------- spine rows
# Top-level cells live only in the spine. Rows beside the slices, in the
# channels and in the margins are removed before the tap cells go in.
set spine_lo [expr {round($cluster::spine_lo * $dbu)}]
set spine_hi [expr {round($cluster::spine_hi * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $spine_lo || [$box yMax] > $spine_hi } {
    odb::dbRow_destroy $row
  }
}
