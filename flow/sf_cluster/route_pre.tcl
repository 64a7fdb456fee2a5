# ============================================================================
# route_pre.tcl: port nets over the slices kept from repair
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# The scan and AHB-Lite pins on the south edge are reached from the spine
# over a lower slice on M7, where no cell can stand. Repair after global
# routing buffered scan_out[9] and scan_out[8] there, and the router's
# incremental update then searched for 18 minutes and more for congestion
# that it could not clear (runs C3 and C4b). Those nets keep the wire that
# placement gave them, driven by a strong buffer where the driver is one.
set block $cluster::block
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# ---------------------------------------------------------------- sensor pin cells
# The sensor's signal pins face west, into the keep-out's west strip, the
# only place where M4 may enter it. A cell on one of their nets that stands
# in the ten rows below or above the keep-out reaches its pin along the
# keep-out's edge: in run C12 the wire of temp_code[7] ran from
# u_sensor_if/_188_ below it and left a via beside the M3 blockage's bottom
# edge, a spacing marker that routing and the ECO did not clear. Such a cell
# goes to the west side at its pin's height, and only the moved cells are
# legalized. This runs before the port drivers below grow to BUFx12f, which
# overlap their neighbours until global routing legalizes the placement.
lassign [cluster::placement_keepout] kx0 ky0 kx1 ky1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [ord::microns_to_dbu 1.0]
set moved {}
foreach iterm [[cluster::sensor] getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [[$inst getMaster] isBlock] || [$inst isFixed] || [lsearch -exact $moved $inst] >= 0 } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $cx < $kx0 || $cx > $kx1 } {
      continue
    }
    if { ($cy < $ky0 && $cy > $ky0 - 10 * $row_height) || ($cy > $ky1 && $cy < $ky1 + 10 * $row_height) } {
      $inst setLocation [expr {$kx0 - $gap - [$box getDX]}] [expr {$pin_y - $row_height / 2}]
      lappend moved $inst
    }
  }
}
if { [llength $moved] } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
utl::info FLW 1019 "Cells on the sensor's pin nets moved from below or above the keep-out to its west side: [llength $moved] ([join [lmap inst $moved { $inst getName }] {, }])."


# Every port net that crosses a slice row, over a slice or a channel, keeps
# two free M7 tracks on each side (0.160 um of spacing). The pins stand six
# tracks apart, but the router gathered the AHB-Lite inputs onto adjacent
# tracks for the whole crossing: in run C10e ahb_haddr[4] ran 159 um beside
# ahb_haddr[11], 19.0 of its 33.8 fF was coupling between the two, and both
# missed the 320 ps slew limit at sign-off. Routed again with this rule on a
# copy of C10e, the AHB-Lite inputs met it (ahb_haddr[4] 20.9 fF, 0.6 of it
# coupling); clk, which crosses in the middle channel and had no rule there,
# still ran beside rst_n with 18.9 of its 32.7 fF coupling, over the limit.
create_ndr -name port_spacing -spacing {M7 0.160}
set port_spacing [$block findNonDefaultRule port_spacing]

set kept 0
set resized 0
set spaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set box [$bterm getBBox]
  set xs [list [$box xCenter]]
  set ys [list [$box yCenter]]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set over 0
  set crosses 0
  foreach macro $macros {
    if { $low_y < [$macro yMin] && $high_y > [$macro yMax] } {
      set crosses 1
      if { $low_x <= [$macro xMax] && $high_x >= [$macro xMin] } {
        set over 1
      }
    }
  }
  if { $crosses && [$net getNonDefaultRule] == "NULL" } {
    $net setNonDefaultRule $port_spacing
    incr spaced
  }
  if { !$over || [$net getSigType] != "SIGNAL" } {
    continue
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
      $inst swapMaster $strong
      incr resized
    }
  }
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 1017 "Port nets across a slice row with two free M7 tracks each side: $spaced."
utl::info FLW 970 "Port nets over the slices kept from repair: $kept, drivers made BUFx12f: $resized."

# ---------------------------------------------------------------- channels
# The router took those nets along the south margin and up a channel between
# two slices on M2 to M5, up to 363 um of thin metal (scan_in[20] and
# ahb_haddr[2] in run C5), which left port pins at up to 1.43 ns of slew and
# the AHB-Lite inputs 100 ps short. M2 to M6 are blocked in the channels and
# beside the rows, so that the nets cross a slice on M7. The south and north
# margins stay open: with them blocked too, a pin under one of a slice's M7
# straps had no way to the next free M7 track, and global routing overflowed
# (9,846, first attempt of run C6).
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sf_slice" } {
    lappend slices [$inst getBBox]
  }
}
set rows [dict create]
foreach box $slices {
  dict lappend rows [$box yMin] $box
}
set die [$block getDieArea]
set areas {}
dict for {y boxes} $rows {
  set boxes [lsort -integer -index 0 [lmap box $boxes { list [$box xMin] [$box xMax] [$box yMin] [$box yMax] }]]
  set x [$die xMin]
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    lappend areas [list $x $y0 $x0 $y1]
    set x $x1
  }
  lappend areas [list $x $y0 [$die xMax] $y1]
}
set blocked 0
foreach layer {M2 M3 M4 M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if { $x1 > $x0 } {
      odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
      incr blocked
    }
  }
}
utl::info FLW 900 "Routing blockages in the channels and beside the slice rows: $blocked on M2 to M6."

# ---------------------------------------------------------------- mesh input hold
# The hold paths from the mesh inputs lost up to 16 ps between global and
# detailed routing and read -10.1 ps at FF in sign-off, after a repair with
# the flow's 10 ps margin (run C6). Their repair here aims 15 ps higher: the
# minimum input delay is taken 15 ps lower for the rest of the flow, whose
# reports then use it too. Sign-off reads its own constraints. The stage
# reads the written SDC, so the budget procedures are sourced again.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -15 [get_ports -filter "direction == input" ms*]

# ---------------------------------------------------------------- M7 over the slices
# Global routing gives no M7 over a BLOCK macro, although the slice's abstract
# obstructs only M1 to M6. With the slices read as CORE masters, M7's resource
# rose from 1.8 to 7.0 million and the obstructions on M1 to M6 still held;
# as BLOCK masters, the south-edge nets found no way over the slices and
# overflowed 6,459 times (run C7). The stage's first global route therefore
# sees the slices as CORE masters. They are BLOCK again before repair, its
# incremental routes and the detailed router, which reads the abstract.
rename ::global_route ::cluster_global_route
proc ::global_route { args } {
  if { [lsearch -glob $args "-*_incremental"] >= 0 } {
    return [uplevel 1 [list ::cluster_global_route {*}$args]]
  }
  set master [[ord::get_db] findMaster sf_slice]
  $master setType CORE
  set failed [catch { uplevel 1 [list ::cluster_global_route {*}$args] } result options]
  $master setType BLOCK
  return -options $options $result
}
