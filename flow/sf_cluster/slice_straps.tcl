# ============================================================================
# slice_straps.tcl: M8 straps over the slices after the power grid
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

set block $cluster::block
set dbu   [$block getDbUnitsPerMicron]
set m8    [[ord::get_db_tech] findLayer M8]
set die   [$block getDieArea]

# Without M8 over the slices, an M9 strap that no bump covers is fed only
# through the slices' own M6 straps, and the top dropped 8.7% (run C3). The
# M8 straps run in the free bands between the slices' M6 pin pairs, where
# no via stack of either net lands, and join every M9 strap of their net.
# The deck allows M8 at most 2 um wide and wants 1 um beside an edge of 1 um
# or more, such as a landing's.
set width     [expr {round(1.6 * $dbu)}]
set clearance [expr {round(1.0 * $dbu)}]

# ---------------------------------------------------------------- landings
# M8 landings of the M9 stacks onto the slice pins, and the M9 strap centres
set landings {}
set crossing_via ""
foreach net_name {VDD VSS} {
  set centres($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" || [[$via getBottomLayer] getName] != "M8" } {
          continue
        }
        if { [$box yMax] - [$box yMin] < [expr {round(0.4 * $dbu)}] } {
          lappend landings [list [$box yMin] [$box yMax]]
        } elseif { [$box yMax] - [$box yMin] == round(1.6 * $dbu) } {
          set crossing_via $via
        }
        continue
      }
      if { [[$box getTechLayer] getName] == "M9" } {
        lappend centres($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres($net_name) [lsort -integer -unique $centres($net_name)]
}
if { $crossing_via == "" || [llength $landings] == 0 } {
  utl::error FLW 950 "no M8 to M9 crossing via or no slice landing in the grid"
}

# ---------------------------------------------------------------- bands
# A VDD and a VSS pin lie 0.096 um apart, so their landings form one group.
set groups {}
foreach interval [lsort -integer -index 0 -unique $landings] {
  lassign $interval low high
  if { [llength $groups] && $low <= [lindex $groups end 1] + $dbu } {
    lset groups end 1 [expr {max($high, [lindex $groups end 1])}]
  } else {
    lappend groups [list $low $high]
  }
}

# The bands inside a slice row are one pin pitch (5.4 um) less a group wide.
set bands {}
for {set index 1} {$index < [llength $groups]} {incr index} {
  set low  [lindex $groups [expr {$index - 1}] 1]
  set high [lindex $groups $index 0]
  if { $high - $low > round(5.4 * $dbu) } {
    continue
  }
  if { $high - $low < $width + 2 * $clearance } {
    utl::error FLW 951 [format "band at %.3f um is too narrow for the M8 strap" [expr {$low / double($dbu)}]]
  }
  lappend bands [expr {($low + $high) / 2}]
}

# ---------------------------------------------------------------- straps
# Nets alternate from band to band, so each has a strap every 10.8 um. A
# strap joins each M9 strap of its net through one 1.6 um via array, the one
# that the spine's crossings use.
set strap_wire(VDD) [odb::dbSWire_create [$block findNet VDD] ROUTED]
set strap_wire(VSS) [odb::dbSWire_create [$block findNet VSS] ROUTED]
set half [expr {$width / 2}]
set count 0
foreach y $bands {
  set net_name [expr {$count % 2 ? "VSS" : "VDD"}]
  odb::dbSBox_create $strap_wire($net_name) $m8 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
  foreach x $centres($net_name) {
    odb::dbSBox_create $strap_wire($net_name) $crossing_via $x $y STRIPE
  }
  incr count
}
utl::info FLW 952 "$count M8 straps over the slices"
