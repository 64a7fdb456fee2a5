# ============================================================================
# check_grid_widths.tcl: supply shapes within the deck's maximum widths
# ============================================================================

# The deck's limits in um: M6 across its horizontal run (M6.W.2), M7 across
# its vertical run (M7.W.2), M8 either way (M8.W.5)
set limits {M6 {y 0.64} M7 {x 0.64} M8 {both 2.0}}

if { ![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] } {
  puts "FAIL setup: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- shapes
# Wires and the metal of every via on the supply nets
set checked [dict create M6 0 M7 0 M8 0]
set failures {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          lappend shapes [[$via_box getTechLayer] getName] \
            [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] [$via_box getDX] [$via_box getDY]
        }
      } else {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box getDX] [$box getDY]
      }
      foreach {layer_name x y dx dy} $shapes {
        if { ![dict exists $limits $layer_name] } {
          continue
        }
        dict incr checked $layer_name
        lassign [dict get $limits $layer_name] across limit
        set width [expr {($across == "x" ? $dx : ($across == "y" ? $dy : min($dx, $dy))) / double($dbu)}]
        if { $width > $limit + 1e-6 } {
          lappend failures [format "%s %s %.3f um wide at (%.3f, %.3f)" [$net getName] $layer_name $width \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
}

# ---------------------------------------------------------------- verdict
if { [dict get $checked M6] == 0 || [dict get $checked M7] == 0 || [dict get $checked M8] == 0 } {
  puts "FAIL setup: no supply shapes on M6, M7 or M8 ($checked)"
  exit 1
}
foreach failure [lrange $failures 0 9] {
  puts "FAIL width: $failure"
}
if { [llength $failures] } {
  puts "FAIL width: [llength $failures] supply shapes over the maximum width"
  exit 1
}
puts "PASS width: [dict get $checked M6] M6, [dict get $checked M7] M7 and [dict get $checked M8] M8 supply shapes within the maximum widths"
