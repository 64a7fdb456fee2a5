# ============================================================================
# global_place_post.tcl: region, keep-out and scan chains after placement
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
create_blockage -region [lmap value [cluster::keepout] { expr {$value / double($dbu)} }]

# ---------------------------------------------------------------- scan
source $::env(FLOW_BLOCK)/scan_stitch.tcl
