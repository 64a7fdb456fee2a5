# ============================================================================
# place.tcl: configuration units beside the keep-out
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

set block $cluster::block
set dbu   $cluster::dbu

# ---------------------------------------------------------------- members
# The AHB-Lite slave, the registers, the reset synchronizer and the sensor
# interface sit west of the keep-out, facing the sensor's pins. Left to the
# placer, the event counters drift east towards the east half's slices.
set units {u_ahb_slave u_config u_reset_sync u_sensor_if}
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if { ![regexp {^([^/.]+)[/.]} [$inst getName] -> unit] || $unit ni $units } {
    continue
  }
  set master [$inst getMaster]
  lappend members $inst
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if { $members == {} } {
  utl::error FLW 940 "no cells of [join $units {, }] found"
}

# ---------------------------------------------------------------- region
# The region spans the spine rows west of the keep-out, wide enough to hold
# the units at the region density. Other cells may share it.
# Its edges lie on the rows and sites, one site clear of the keep-out: the
# placer counts a blockage that only touches a region as lying inside it.
set density 0.5
set row_lo [[$block getDieArea] yMax]
set row_hi 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lo [expr {min($row_lo, [$box yMin])}]
  set row_hi [expr {max($row_hi, [$box yMax])}]
  set site [[$row getSite] getWidth]
}
set east [expr {([lindex [cluster::keepout] 0] / $site - 1) * $site}]
set width [expr {$area / $density / (($row_hi - $row_lo) / double($dbu)) * $dbu}]
set west [expr {$east - round($width / $site) * $site}]

set region [odb::dbRegion_create $block configuration]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west $row_lo $east $row_hi
set group [odb::dbGroup_create $region configuration]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 941 [format "Region configuration: %d cells, %.0f um2, x %.1f to %.1f um." \
  [llength $members] $area [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
