# ============================================================================
# setup.tcl: cluster settings and floorplan geometry for the hooks
# ============================================================================

foreach library {scan clock vt report} {
  source $::env(FLOW_LIB)/$library.tcl
}

set_dont_use $::env(DONT_USE_CELLS)

# Scan: chains 32 to 35 hold the top's own registers
set ::scan_chains       4
set ::scan_first_chain  32
set ::scan_in_format    {scan_in[%d]}
set ::scan_out_format   {scan_out[%d]}
set ::scan_tail_exclude {*stage1*}
set ::scan_buffer       BUFx2_ASAP7_75t_L

namespace eval cluster {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------- design rules
  variable channel 6.0
  variable spine   64.0
  variable margin  5.0
  variable halo    5.0

  # ---------------------------------------------------------------- macros
  set slice_master  [[ord::get_db] findMaster sf_slice]
  set sensor_master [[ord::get_db] findMaster droop_sensor]
  if { $slice_master == "NULL" || $sensor_master == "NULL" } {
    utl::error FLW 931 "sf_slice or droop_sensor has no LEF view"
  }
  variable slice_w  [expr {[$slice_master getWidth] / double($dbu)}]
  variable slice_h  [expr {[$slice_master getHeight] / double($dbu)}]
  variable sensor_w [expr {[$sensor_master getWidth] / double($dbu)}]
  variable sensor_h [expr {[$sensor_master getHeight] / double($dbu)}]

  # ---------------------------------------------------------------- die
  # Four slices and three channels across, two slice rows and the spine up,
  # a margin on every side, rounded up to whole sites and rows.
  set site_w 0.054
  set row_h  0.27
  variable die_w [expr {$site_w * ceil((4 * $slice_w + 3 * $channel + 2 * $margin) / $site_w - 1e-6)}]
  variable die_h [expr {$row_h * ceil((2 * $slice_h + $spine + 2 * $margin) / $row_h - 1e-6)}]

  # ---------------------------------------------------------------- slice rows and spine
  variable row_w    [expr {4 * $slice_w + 3 * $channel}]
  variable margin_x [expr {($die_w - $row_w) / 2.0}]
  variable spine_lo [expr {($die_h - $spine) / 2.0}]
  variable spine_hi [expr {$spine_lo + $spine}]
  variable margin_y [expr {$spine_lo - $slice_h}]

  variable column_x {}
  for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$margin_x + $column * ($slice_w + $channel)}]
  }
  variable north_y $spine_hi
  variable south_y $margin_y

  # ---------------------------------------------------------------- sensor
  variable sensor_x [expr {($die_w - $sensor_w) / 2.0}]
  variable sensor_y [expr {($die_h - $sensor_h) / 2.0}]

  # ---------------------------------------------------------------- top straps
  # Each rail has an M9 strap every 10.8 um, so a 16 um bump pad covers a
  # strap of its own net wherever it stands.
  variable strap_width  1.6
  variable strap_pitch  10.8
  variable strap_offset 2.7

  # M7 straps onto the slices' pins, within the deck's 0.64 um (M7.W.2)
  variable m7_width     0.544
  variable m7_clearance 0.2
}

# ---------------------------------------------------------------- slice M7 straps
# M7 straps over a slice whose left edge is at x um, as net and centre in um
# from that edge: two of each net at the middle of the pins, then two at the
# edges of each M9 strap of the same net, where they keep clear of those.
proc cluster::m7_straps { x } {
  variable strap_offset
  variable strap_pitch
  variable strap_width
  variable slice_w
  variable m7_width
  variable m7_clearance
  set middle [expr {$slice_w / 2.0}]
  set step [expr {$m7_width + $m7_clearance}]
  set straps {}
  foreach net_name {VDD VSS VDD VSS} place {-1.5 -0.5 0.5 1.5} {
    lappend straps [list $net_name [expr {$middle + $place * $step}]]
  }

  set edge [expr {($strap_width - $m7_width) / 2.0}]
  set first [expr {int(floor(($x - $strap_offset) / $strap_pitch))}]
  for {set k $first} {$strap_offset + $k * $strap_pitch < $x + $slice_w + $strap_pitch} {incr k} {
    foreach net_name {VSS VDD} phase {0.0 0.5} {
      foreach side {-1 1} {
        set centre [expr {$strap_offset + ($k + $phase) * $strap_pitch + $side * $edge - $x}]
        if { $centre < $m7_width || $centre > $slice_w - $m7_width } {
          continue
        }
        set free 1
        foreach strap $straps {
          if { abs([lindex $strap 1] - $centre) < $step } {
            set free 0
          }
        }
        if { $free } {
          lappend straps [list $net_name $centre]
        }
      }
    }
  }
  return $straps
}

# ---------------------------------------------------------------- keep-out
# The placed sensor and its halo, in database units.
proc cluster::sensor { } {
  variable block
  return [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == droop_sensor"] 0]]]
}

proc cluster::keepout { } {
  variable dbu
  variable halo
  set box [[sensor] getBBox]
  set margin [expr {round($halo * $dbu)}]
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# The placement blockage reaches one row below and one row above the
# keep-out's routing blockage: cells that abutted the keep-out's bottom edge
# put their pin vias into the routing blockage, which left 3 markers there in
# run C8. Sideways the rows already end at the keep-out with an end cap.
proc cluster::placement_keepout { } {
  variable block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [keepout] x0 y0 x1 y1
  return [list $x0 [expr {$y0 - $row_height}] $x1 [expr {$y1 + $row_height}]]
}

# ---------------------------------------------------------------- shift-only setup
# scan_en is left free so that shift paths get hold repair. Its setup counts
# only at the shift period, so repair must not build the SE tree for 0.937 ns.
# The scan wires through the slices, scan_in port to slice and slice to
# scan_out port, carry data only in shift. At 0.937 ns each would need both
# the port's and the slice's 562 ps budget (-410 ps after the tree in run C3).
# These cuts are the flow's own and stand in no sign-off SDC.
proc cluster_shift_only_setup { } {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -through [get_pins -quiet u_slice*/scan_in*]
  set_false_path -setup -through [get_pins -quiet u_slice*/scan_out*]
}
