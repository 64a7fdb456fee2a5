# ============================================================================
# cts_pre.tcl: clock gates split and the cluster's clock tree built
# ============================================================================

# The top's registers and the slices are fed by two branches from one root
# buffer above the clock pin. The register branch is an H-tree along the
# spine: a buffer beside the root, a repeater and a half buffer each way, a buffer at the middle of
# each slice column, trunk buffers, region buffers and the clock gates or
# leaf buffers. The slice branch reaches the eight slice clock pins through a
# buffer for each half and one for each column, so that the pins lead the
# top's registers by about the slice's own insertion delay.
source $::env(FLOW_BLOCK)/setup.tcl

set block $cluster::block
set dbu $cluster::dbu
set net [$block findNet clk]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Copies of 16 registers in 20 um, for the clock slew at TT. In 25 um, as in
# the slice, a copy in ingress 1's request buffer (run C9) had 16 registers
# 17 um from it on 63 um of M2 to M4, and sign-off read 69.1 ps at TT at the
# farthest against 60 ps (48 ps at the gate's output).
clock_split_gates 16 20.0 ICGx5_ASAP7_75t_R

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
# A region buffer drives at most 24 gates or leaf buffers. At 40 (run C9) one
# drove 25 gates of 1.5 to 2.2 fF each, and their clock pins saw 55 ps of
# slew at TT, which the gates carry on to their registers.
set regions [clock_drive_groups [clock_split_parts [concat $gates $leaves] 24 80.0] \
  BUFx24_ASAP7_75t_L clock_region]

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------

proc cluster_column { iterm } {
  lassign [$iterm getAvgXY] found x y
  set column [expr { int(($x / double($cluster::dbu) - $cluster::margin_x + $cluster::channel / 2.0) \
    / ($cluster::slice_w + $cluster::channel)) }]
  return [expr { min(3, max(0, $column)) }]
}

set spine_y [expr { round(($cluster::spine_lo + $cluster::spine_hi) / 2.0 * $dbu) }]
set column_centre {}
foreach x $cluster::column_x {
  lappend column_centre [expr { round(($x + $cluster::slice_w / 2.0) * $dbu) }]
}

set column_regions [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm $regions {
  dict lappend column_regions [cluster_column $iterm] $iterm
}

# Trunks of at most six regions within each column, driven by the column's
# buffer at the middle of the spine
set column_nodes {}
for { set column 0 } { $column < 4 } { incr column } {
  set members [dict get $column_regions $column]
  set trunks [clock_drive_groups [clock_split_parts $members 6 1e6] \
    BUFx24_ASAP7_75t_L clock_trunk_c$column]
  set node [clock_drive_groups [list $trunks] BUFx24_ASAP7_75t_L clock_column_c$column]
  [[lindex $node 0] getInst] setLocation [lindex $column_centre $column] $spine_y
  lappend column_nodes [lindex $node 0]
}

# ---------------------------------------------------------------------------
# Register H-tree
# ---------------------------------------------------------------------------

# Each half buffer sits between its two column buffers, and a repeater halves
# its wire from the root.
set middle [expr { round($cluster::die_w / 2.0 * $dbu) }]
set register_tops {}
foreach side {west east} pair {{0 1} {2 3}} {
  set members [list [lindex $column_nodes [lindex $pair 0]] [lindex $column_nodes [lindex $pair 1]]]
  set half [clock_drive_groups [list $members] BUFx24_ASAP7_75t_L clock_half_$side]
  set half_x [expr { ([lindex $column_centre [lindex $pair 0]] + [lindex $column_centre [lindex $pair 1]]) / 2 }]
  [[lindex $half 0] getInst] setLocation $half_x $spine_y
  set repeater [clock_drive_groups [list $half] BUFx24_ASAP7_75t_L clock_repeat_$side]
  [[lindex $repeater 0] getInst] setLocation [expr { ($half_x + $middle) / 2 }] $spine_y
  lappend register_tops [lindex $repeater 0]
}

# ---------------------------------------------------------------------------
# Slice branch
# ---------------------------------------------------------------------------

# The north and south slices of a column share a buffer in the spine between
# their clock pins, and each half's two column buffers share one between them.
set columns [dict create]
foreach iterm $slices {
  dict lappend columns [cluster_column $iterm] $iterm
}
set slice_tops {}
foreach side {west east} pair {{0 1} {2 3}} {
  set members {}
  foreach column $pair {
    set buffer [clock_drive_groups [list [dict get $columns $column]] BUFx24_ASAP7_75t_L clock_slice_c$column]
    [[lindex $buffer 0] getInst] setLocation [lindex $column_centre $column] [expr { $spine_y + round(4.0 * $dbu) }]
    lappend members [lindex $buffer 0]
  }
  set half [clock_drive_groups [list $members] BUFx24_ASAP7_75t_L clock_slice_$side]
  set half_x [expr { ([lindex $column_centre [lindex $pair 0]] + [lindex $column_centre [lindex $pair 1]]) / 2 }]
  [[lindex $half 0] getInst] setLocation $half_x [expr { $spine_y + round(4.0 * $dbu) }]
  lappend slice_tops [lindex $half 0]
}

# ---------------------------------------------------------------------------
# Root
# ---------------------------------------------------------------------------

# The register branch starts with a buffer of its own beside the root. Without
# it the slices' registers ran 46 ps behind the top's at SS in flat timing
# (run C5, against the plan's 25 ps), about one buffer's delay.
set register_top [clock_drive_groups [list $register_tops] BUFx24_ASAP7_75t_L clock_register]
set root [clock_drive_groups [list [concat $register_top $slice_tops]] BUFx24_ASAP7_75t_L clock_root]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [$pin getBBox]
[[lindex $root 0] getInst] setLocation [$box xMin] [expr { [$box yMax] + round(2.0 * $dbu) }]
[[lindex $register_top 0] getInst] setLocation [$box xMin] [expr { [$box yMax] + round(4.0 * $dbu) }]

global_connect
utl::info FLW 964 "Clock tree: [llength $leaves] leaf buffers, [llength $gates] gates,\
  [llength $regions] region buffers, 4 column and 8 slice pin branches."
