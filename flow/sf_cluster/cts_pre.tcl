# ============================================================================
# cts_pre.tcl: clock gates split and the cluster's clock tree built
# ============================================================================

# The tree builder, balancing the top's registers to the slices' published
# insertion, put the top's registers at 762 to 921 ps at SS and the slice
# pins 230 ps after them, with 151 delay buffers and 10,406 hold buffers (run
# C4). The tree is built here instead. The top's registers sit six cells from
# the clock pin: a root buffer above the pin, a spine root at the centre of
# the spine, a buffer for each half, trunk buffers along the spine, region
# buffers, and the clock gates or leaf buffers. Each slice column's two clock
# pins hang on a buffer of their own one level below the half buffer, so the
# slice pins are reached two cells earlier, as a first step towards the
# slice's own insertion of 255 ps at SS (run S10).
source $::env(FLOW_BLOCK)/setup.tcl

set block $cluster::block
set dbu $cluster::dbu
set net [$block findNet clk]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# A gate copy drives at most 24 registers in 30 um directly
clock_split_gates 24 30.0 ICGx5_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

set free {}
set gates {}
set slices {}
foreach iterm [$net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master getName] == "sf_slice" } {
    lappend slices $iterm
  } elseif { [string match "ICG*" [$master getName]] } {
    lappend gates $iterm
  } else {
    lappend free $iterm
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 963 "Expected 8 slice clock pins on clk, found [llength $slices]"
}

# Free registers and the sensor's clock pin get leaf buffers at the gates'
# depth.
set leaves [clock_drive_groups [clock_split_parts $free 24 30.0] BUFx4_ASAP7_75t_L clock_leaf]

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

set regions [clock_drive_groups [clock_split_parts [concat $gates $leaves] 40 80.0] \
  BUFx24_ASAP7_75t_L clock_region]
set trunks [clock_drive_groups [clock_split_parts $regions [expr { ([llength $regions] + 7) / 8 }] 1e6] \
  BUFx24_ASAP7_75t_L clock_trunk]

# ---------------------------------------------------------------------------
# Slice columns
# ---------------------------------------------------------------------------

# The north and south slices of a column share a buffer in the spine between
# their clock pins.
set columns {}
foreach iterm $slices {
  lassign [$iterm getAvgXY] found x y
  set column [expr { int(($x / double($dbu) - $cluster::margin_x) / ($cluster::slice_w + $cluster::channel)) }]
  dict lappend columns $column $iterm
}
set slice_buffers [clock_drive_groups [dict values $columns] BUFx24_ASAP7_75t_L clock_slice]

# ---------------------------------------------------------------------------
# Halves, spine root and pin root
# ---------------------------------------------------------------------------

set middle [expr { round($cluster::die_w / 2.0 * $dbu) }]
set west {}
set east {}
foreach iterm [concat $trunks $slice_buffers] {
  lassign [$iterm getAvgXY] found x y
  if { $x < $middle } {
    lappend west $iterm
  } else {
    lappend east $iterm
  }
}
set halves [clock_drive_groups [list $west $east] BUFx24_ASAP7_75t_L clock_half]
set spine [clock_drive_groups [list $halves] BUFx24_ASAP7_75t_L clock_spine]
set root [clock_drive_groups [list $spine] BUFx24_ASAP7_75t_L clock_root]

set spine_inst [[lindex $spine 0] getInst]
$spine_inst setLocation $middle [expr { round(($cluster::spine_lo + $cluster::spine_hi) / 2.0 * $dbu) }]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [$pin getBBox]
[[lindex $root 0] getInst] setLocation [$box xMin] [expr { [$box yMax] + round(2.0 * $dbu) }]

global_connect
utl::info FLW 964 "Clock tree: [llength $leaves] leaf buffers, [llength $gates] gates,\
  [llength $regions] region, [llength $trunks] trunk and [llength $slice_buffers] slice buffers."
