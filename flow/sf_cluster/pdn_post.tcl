# ============================================================================
# pdn_post.tcl: steps after the power grid
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------- slice straps
# pdngen leaves out an M7 strap that breaks a spacing rule without a word, so
# every strap that pdn.tcl planned over a slice must be found there.
set block $cluster::block
set dbu   $cluster::dbu
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sf_slice" } {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set drawn($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] != "M7"
             || [$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]
             || [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax] } {
          continue
        }
        lappend drawn($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set missing {}
  foreach strap [cluster::m7_straps [expr {[$box xMin] / double($dbu)}]] {
    lassign $strap net_name centre
    set x [expr {[$box xMin] + $centre * $dbu}]
    set found 0
    foreach centre_drawn $drawn($net_name) {
      if { abs($centre_drawn - $x) <= 2 } {
        set found 1
      }
    }
    if { !$found } {
      lappend missing [format "%s at %.3f" $net_name [expr {$x / $dbu}]]
    }
  }
  if { [llength $missing] } {
    utl::error FLW 955 "[$inst getName] lacks [llength $missing] M7 straps, such as [lrange $missing 0 2]"
  }
}
utl::info FLW 956 "Every planned M7 strap stands over the slices."

# ---------------------------------------------------------------- keep-out
source $::env(FLOW_BLOCK)/keepout.tcl
