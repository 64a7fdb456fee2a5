# ============================================================================
# keepout.tcl: sensor keep-out routing blockage after the power grid
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

set block $cluster::block

lassign [cluster::keepout] x0 y0 x1 y1

# Signal and clock wires stay out of the whole keep-out on every routing
# layer, except on the sensor's pin layers in the west halo strip and the pin
# depth, where its own pin wires come in. EXCEPTPGNET leaves the grid alone.
set sensor_inst [cluster::sensor]
set sensor_box [$sensor_inst getBBox]
set pin_edge [$sensor_box xMin]
set pin_layers {}
foreach term [[$sensor_inst getMaster] getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$term getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend pin_layers [[$shape getTechLayer] getName]
      set pin_edge [expr {max($pin_edge, [$sensor_box xMin] + [$shape xMax])}]
    }
  }
}

set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set west [expr {$layer_name in $pin_layers ? $pin_edge : $x0}]
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer_name] $west $y0 $x1 $y1]
  $obstruction setExceptPGNetsObstruction
}

# On the pin layers the west strip is open only beside the sensor itself, not
# in the halo below and above it. Open over the keep-out's whole height, its
# M4 tracks drew other nets in from below, which could reach them only
# through a via at the blockage's bottom edge: run C14's routing ended on 4
# markers there (two M3 shorts with the blockage, M3 and M5 spacing), all on
# configuration nets.
foreach layer_name [lsort -unique $pin_layers] {
  foreach {low high} [list $y0 [$sensor_box yMin] [$sensor_box yMax] $y1] {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $low $pin_edge $high]
    $obstruction setExceptPGNetsObstruction
  }
}

# On the vertical layers the blockage reaches a further 0.144 um (three M4
# tracks) below and above the keep-out. A horizontal wire on the track just
# outside the bottom edge that changes layer there puts a via pad on the
# vertical layer between them within that layer's spacing of the blockage's
# edge: run C15's routing ended on one M5 spacing marker, decode_offset[2]'s
# M5 pad of an M5-M6 via on the M6 track 88 nm below the edge, and C14's on
# M3 and M5 at the same edge. With the band no via lands that close.
set band [expr {round(0.144 * [$tech getDbUnitsPerMicron])}]
set banded {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL" } {
    continue
  }
  set layer_name [$layer getName]
  if { $layer_name ni {M1 M2 M3 M4 M5 M6 M7} } {
    continue
  }
  set west [expr {$layer_name in $pin_layers ? $pin_edge : $x0}]
  foreach {low high} [list [expr {$y0 - $band}] $y0 $y1 [expr {$y1 + $band}]] {
    set obstruction [odb::dbObstruction_create $block $layer $west $low $x1 $high]
    $obstruction setExceptPGNetsObstruction
  }
  lappend banded $layer_name
}
if { [llength $banded] == 0 } {
  utl::error FLW 1022 "No vertical routing layer found for the keep-out's edge bands."
}
utl::info FLW 1023 "Keep-out edge bands of 0.144 um below and above on [join $banded {, }]."

# No cell may stand in the halo. Rows stop short of the sensor, but in run C3
# detailed placement still put 117 configuration cells inside the keep-out.
# The blockage reaches one row below and above the keep-out
# (cluster::placement_keepout). The tap cells of those two rows under it
# serve no cell and go, since detailed placement fails on a fixed cell in a
# blockage (DPL-0033, first attempt of run C9).
lassign [cluster::placement_keepout] px0 py0 px1 py1
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] > $px0 && [$box xMin] < $px1 && [$box yMax] > $py0 && [$box yMin] < $py1 } {
    if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
      utl::error FLW 968 "[$inst getName] ([[$inst getMaster] getName]) stands in the sensor's keep-out."
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
set blockage [odb::dbBlockage_create $block $px0 $py0 $px1 $py1]
utl::info FLW 945 [format "Placement blockage over the keep-out and one row below and above it, %.1f x %.1f um; %d tap cells under it removed." \
  [ord::dbu_to_microns [expr {$px1 - $px0}]] [ord::dbu_to_microns [expr {$py1 - $py0}]] $removed]
