# ============================================================================
# global_place_post.tcl: region, keep-out, slice pin buffers and scan chains
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------- region
# The configuration region has done its work once the cells are placed, and
# check_placement stops on a database that holds a region (a vector range
# error), so it is removed before legalization.
foreach group [$cluster::block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$cluster::block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------- keep-out
# The cell blockage over the keep-out goes in only now, because the global
# placer counts every placement blockage as fixed area inside each region,
# which left the configuration region with negative free area (GPL-0305).
# Until now the rows, which stop 5 um short of the sensor, keep cells out.
set dbu $cluster::dbu
create_blockage -region [lmap value [cluster::placement_keepout] { expr {$value / double($dbu)} }]

# ---------------------------------------------------------------- east reset
# The east half's first reset distribution register is the spine register of
# the reset's path across the keep-out, so it stands just east of the halo.
set east_x [expr {round(($cluster::sensor_x + $cluster::sensor_w + $cluster::halo + 5.0) * $dbu)}]
set east_y [expr {round(($cluster::spine_lo + $cluster::spine_hi) / 2.0 * $dbu)}]
set moved 0
foreach inst [$cluster::block getInsts] {
  if { [string match "u_rst_east/*" [$inst getName]] && [[$inst getMaster] isSequential] } {
    $inst setLocation $east_x $east_y
    incr moved
  }
}
if { $moved != 1 } {
  utl::error FLW 962 "Expected one register under u_rst_east, found $moved"
}

# ---------------------------------------------------------------- slice pins
source $::env(FLOW_BLOCK)/boundary.tcl

# ---------------------------------------------------------------- scan
source $::env(FLOW_BLOCK)/scan_stitch.tcl
