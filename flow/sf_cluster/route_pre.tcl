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

set kept 0
set resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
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
  foreach macro $macros {
    if { $low_x <= [$macro xMax] && $high_x >= [$macro xMin] \
      && $low_y < [$macro yMin] && $high_y > [$macro yMax] } {
      set over 1
    }
  }
  if { !$over } {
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
utl::info FLW 970 "Port nets over the slices kept from repair: $kept, drivers made BUFx12f: $resized."
