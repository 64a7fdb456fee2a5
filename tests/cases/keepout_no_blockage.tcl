# ============================================================================
# keepout_no_blockage.tcl: sensor keep-out without its routing blockage
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set sensors {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "droop_sensor" } {
    lappend sensors $inst
  }
}
if { [llength $sensors] != 1 } {
  puts "CASE ERROR: [llength $sensors] sensors in $::env(CASE_IN)"
  exit 1
}
set box [[lindex $sensors 0] getBBox]
set halo [ord::microns_to_dbu 5.0]
set x0 [expr { [$box xMin] - $halo }]
set y0 [expr { [$box yMin] - $halo }]
set x1 [expr { [$box xMax] + $halo }]
set y1 [expr { [$box yMax] + $halo }]

# Routing obstructions over the keep-out
set removed 0
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  if { [$rect getTechLayer] == "NULL" } {
    continue
  }
  if { [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1 } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if { $removed == 0 } {
  puts "CASE ERROR: no routing obstruction over the keep-out in $::env(CASE_IN)"
  exit 1
}
puts "removed $removed routing obstructions over the keep-out"
write_db $::env(CASE_OUT)
