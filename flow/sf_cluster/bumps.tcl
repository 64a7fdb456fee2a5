# ============================================================================
# bumps.tcl: bump feed points on the M9 straps for sign-off
# ============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# ---------------------------------------------------------------- straps
# Centre lines of each net's M9 straps, read from the built grid
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps($net_name) [lsort -real -unique $centres]
}

# ---------------------------------------------------------------- bump array
# Bumps stand in columns 27 um apart, VDD and VSS columns alternating, and in
# rows 54 um apart, so each rail has a bump every 54 um both ways. 27 um is
# five half strap pitches, so every column lies on a strap of the other net
# and each 16 um pad covers the two straps of its own net 5.4 um either side.
set column_pitch 27.0
set row_pitch    54.0
set pad          16.0
set columns [expr {int(($die_w - $pad) / $column_pitch) + 1}]
set rows    [expr {int(($die_h - $pad) / $row_pitch) + 1}]
set target  [expr {($die_w - ($columns - 1) * $column_pitch) / 2.0}]
set x0 [lindex $straps(VSS) 0]
foreach centre $straps(VSS) {
  if { abs($centre - $target) < abs($x0 - $target) } {
    set x0 $centre
  }
}
while { $x0 - $pad / 2.0 < 0.0 } {
  set x0 [expr {$x0 + 2 * $column_pitch}]
}
while { $x0 + ($columns - 1) * $column_pitch + $pad / 2.0 > $die_w } {
  incr columns -1
}
set y0 [expr {($die_h - ($rows - 1) * $row_pitch) / 2.0}]

# ---------------------------------------------------------------- feed points
# A bump feeds every strap of its net that runs under its pad, at five points
# along the pad, so that its current spreads as it does through the pad.
set points(VDD) {}
set points(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $column_pitch}]
    set y [expr {$y0 + $row * $row_pitch}]
    set fed 0
    foreach centre $straps($net_name) {
      if { abs($centre - $x) > $pad / 2.0 - 0.8 } {
        continue
      }
      foreach step {-6.0 -3.0 0.0 3.0 6.0} {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step}]]
      }
      incr fed
    }
    if { !$fed } {
      utl::error FLW 942 [format "bump at (%.1f, %.1f) covers no %s strap" $x $y $net_name]
    }
  }
}

# ---------------------------------------------------------------- sources
set file [open $::env(BUMPS_FILE) w]
puts $file "# Bump feed points of the cluster, written by flow/sf_cluster/bumps.tcl"
puts $file [format "# %d columns at %.1f um and %d rows at %.1f um, %.0f um pads, VDD and VSS columns alternating" \
  $columns $column_pitch $rows $row_pitch $pad]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file "  [join $points($net_name) ",\n  "],"
  puts $file "\]"
}
close $file
utl::info FLW 943 [format "%d bumps, %d VDD and %d VSS feed points written to %s." \
  [expr {$columns * $rows}] [llength $points(VDD)] [llength $points(VSS)] $::env(BUMPS_FILE)]
