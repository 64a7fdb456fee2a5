# ============================================================================
# pins.tcl: cluster pins by interface and edge
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------- port queries
# Ports of one group, buses in bit order.
proc cluster::ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Track positions from start, towards direction (1 or -1), six M7 tracks
# (0.384 um) apart, skipping the M7 via stacks under the M9 straps and the
# four M7 straps over the middle of each slice. A south pin's wire runs
# about 158 um up M7 over a slice row to the spine. At two tracks apart (run
# C9) each wire had a neighbour on both sides over its whole length, and
# sign-off's extraction gave scan_in[28] 45.7 fF, 37.6 fF of it coupling to
# those two; its far end read 457.5 ps of slew at SS against 320 ps, and
# ahb_hready's wire took 146 ps of the AHB-Lite input budget.
proc cluster::south_slots { start direction count } {
  variable strap_width
  variable strap_pitch
  variable strap_offset
  variable column_x
  variable slice_w
  variable m7_width
  variable m7_clearance
  set track_pitch 0.064
  set track_offset 0.016
  set spacing 6
  set clearance [expr {$strap_width / 2.0 + 0.2}]
  # The middle straps stand 1.5 steps of width and clearance either side
  # of a slice's middle; a pin keeps 0.2 um from the outer ones' edges.
  set middle_band [expr {1.5 * ($m7_width + $m7_clearance) + $m7_width / 2.0 + 0.2}]
  set x [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set slots {}
  while { [llength $slots] < $count } {
    set phase [expr {fmod($x - $strap_offset, $strap_pitch / 2.0)}]
    set free [expr {$phase > $clearance && $phase < $strap_pitch / 2.0 - $clearance}]
    foreach left $column_x {
      if { abs($x - ($left + $slice_w / 2.0)) < $middle_band } {
        set free 0
      }
    }
    if { $free } {
      lappend slots $x
      set x [expr {$x + $spacing * $direction * $track_pitch}]
    } else {
      set x [expr {$x + $direction * $track_pitch}]
    }
  }
  return $slots
}

proc cluster::place_south { names xs } {
  foreach name $names x $xs {
    place_pin -pin_name $name -layer M7 -location [list $x 0] \
      -pin_size {0.032 0.5} -force_to_die_boundary
  }
}

# ---------------------------------------------------------------- mesh ports
# Port 0 on the west edge and port 1 on the east edge, inside the spine band
# on M4, which carries no power there. Channels run from south to north:
# the south row's snoop, data-array and ack channels, req, rsp, the north
# row's ack, data-array and snoop channels, then the link signals. At 658
# pins an edge they stand two M4 tracks apart, which takes 63.1 um of the
# 64 um band.
foreach port {ms0 ms1} x [list 0 $cluster::die_w] {
  set names [cluster::ports [lmap channel {snp1 dac1 ack1 req rsp ack0 dac0 snp0} { string cat ${port}_${channel}_* }]]
  lappend names {*}[cluster::ports [list ${port}_up ${port}_peer_up]]

  set track_pitch 0.048
  set track_offset 0.012
  set room [expr {$cluster::spine - 0.6}]
  set step [expr {max(2, int($room / [llength $names] / $track_pitch)) * $track_pitch}]
  set y [expr {($cluster::spine_lo + $cluster::spine_hi - $step * ([llength $names] - 1)) / 2.0}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.5 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# ---------------------------------------------------------------- south edge
# Clock and reset enter at the middle channel. The AHB-Lite slave sits west of
# the keep-out, so its pins lie just west of the middle and run up over
# slice 5 on M7. Test control and the top's own chains lie just east of it.
set middle [expr {$cluster::die_w / 2.0}]
set names [cluster::ports {clk rst_n}]
cluster::place_south $names [cluster::south_slots $middle 1 [llength $names]]

set names [cluster::ports {ahb_*}]
cluster::place_south $names [cluster::south_slots [expr {$middle - 2.0}] -1 [llength $names]]

set names [cluster::ports {scan_en test_mode scan_in[32] scan_out[32] scan_in[33] scan_out[33] \
  scan_in[34] scan_out[34] scan_in[35] scan_out[35]}]
cluster::place_south $names [cluster::south_slots [expr {$middle + 2.0}] 1 [llength $names]]

# Chains 4s to 4s+3 pass through slice s. The chains of both slices of a
# column enter and leave under that column.
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach slice [list $column [expr {$column + 4}]] {
    for {set chain [expr {4 * $slice}]} {$chain < 4 * $slice + 4} {incr chain} {
      lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
  }
  set start [expr {[lindex $cluster::column_x $column] + $cluster::slice_w / 2.0 - 2.0}]
  cluster::place_south $names [cluster::south_slots $start 1 [llength $names]]
}

# ---------------------------------------------------------------- completeness
set unplaced {}
foreach bterm [$cluster::block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 936 "ports left without a pin: $unplaced"
}
