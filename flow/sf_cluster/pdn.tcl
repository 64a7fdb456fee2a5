# ============================================================================
# pdn.tcl: cluster power grid from the spine to M9
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- spine straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The first pair, at 0.3 um, lies under the west mesh-port pins, which leave
# no room for its stacks down to M2: the cells at the west end of the spine
# drew their current along 5.6 um of the M2 rails from the pair at 5.7 um,
# which gave 8.8 of the top's 14.7 mV of VDD drop at output1190 (make ir-drop
# on the release run's C12e: 2.33% against the 2.0% share). A pair at 2.7 um,
# 2.2 um from the pins' ends as the last pair stands from the east pins,
# halves that run.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 -number_of_straps 1

# ---------------------------------------------------------------- M8
# M8 runs over the whole die, slices included, and ties every M9 strap to
# the straps under the bump pads. Each net has a strap every 5.4 um, one for
# each pin pair of a slice, and the deck's 1 um spacing beside a wide edge
# (M8.S.8) leaves 1.7 um for each. The pattern follows the pins of a
# north-row slice, so that each net's strap lies on the side of its own pin,
# where the slices' M7 straps reach it. The south row, mirrored, falls on the
# same pattern within 0.07 um. pdngen puts the ground net at the offset.
set m8_pitch 5.4
set m8_width 1.7
set north ""
foreach inst [$cluster::block getInsts] {
  if { [[$inst getMaster] getName] == "sf_slice" && [$inst getOrient] == "R0" } {
    set north $inst
    break
  }
}
if { $north == "" } {
  utl::error FLW 954 "no north-row slice to align the M8 straps to"
}
foreach net_name {VDD VSS} {
  set pin_y($net_name) {}
  foreach shape [[$north findITerm $net_name] getGeometries] {
    set rect [lindex $shape 1]
    lappend pin_y($net_name) [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $cluster::dbu}]
  }
}
set vdd_y [lindex [lsort -real $pin_y(VDD)] 0]
set vss_y [lindex [lsort -real $pin_y(VSS)] 0]
foreach y $pin_y(VSS) {
  if { abs($y - $vdd_y) < abs($vss_y - $vdd_y) } {
    set vss_y $y
  }
}
set side [expr {$vdd_y > $vss_y ? 1 : -1}]
set vss_strap_y [expr {($vdd_y + $vss_y) / 2.0 - $side * $m8_pitch / 4.0}]
set m8_offset [expr {fmod($vss_strap_y, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -extend_to_boundary

# ---------------------------------------------------------------- spine M6
# The spine's M6 pairs lie in the 1 um gaps between the M8 straps. Under an
# M8 strap the M6 landing of a stack from M5 would meet the other net's M6
# strap, and pdngen leaves such a stack out: with run C3's M6 offset it left
# out nine in ten ground stacks, and the spine's ground dropped 128 mV.
set m6_width 0.288
set m6_spacing 0.096
set m6_offset [expr {fmod($m8_offset + $m8_pitch / 4.0 - ($m6_width + $m6_spacing) / 2.0, $m8_pitch)}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m8_pitch -offset $m6_offset

# ---------------------------------------------------------------- M9
set strap_spacing [expr {$cluster::strap_pitch / 2.0 - $cluster::strap_width}]
add_pdn_stripe -grid top -layer M9 -width $cluster::strap_width -spacing $strap_spacing \
  -pitch $cluster::strap_pitch -offset $cluster::strap_offset -extend_to_boundary

# ---------------------------------------------------------------- connections
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stacked cuts at the V8 pitch of 0.114 um: pdngen's default arrays break
# the V6 and V8 spacing rules, which only the sign-off deck checks. The M6
# landing of a stack spans the whole M8 strap unless its rows are limited,
# and the deck allows M6 at most 0.64 um tall (M6.W.2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# The slice's supply pins are its M6 straps. M7 straps of 0.544 um run over
# the slice and join each pin to the M8 strap beside it (the deck allows M7
# at most 0.64 um wide, M7.W.2): two under each M9 strap of the same net,
# whose M7 tracks pins.tcl already keeps free, and two of each net at the
# middle of the pins (cluster::m7_straps). The IR analysis, as sign-off's,
# draws a slice's whole current from the middle of each pin, and without
# those the slice's own M6 from the nearest stack to the middle took 16.5 of
# the top's 18.3 mV. A macro grid's offsets count from its instance, so each
# slice column has a grid of its own.
set columns [dict create]
foreach inst [$cluster::block getInsts] {
  if { [[$inst getMaster] getName] == "sf_slice" } {
    dict lappend columns [[$inst getBBox] xMin] [$inst getName]
  }
}
set column 0
foreach x [lsort -integer [dict keys $columns]] {
  set grid slices_$column
  define_pdn_grid -name $grid -macro -instances [lmap name [dict get $columns $x] { string cat ^ $name $ }] \
    -voltage_domains CORE -halo [lrepeat 4 $cluster::halo]
  foreach strap [cluster::m7_straps [expr {$x / double($cluster::dbu)}]] {
    lassign $strap net_name centre
    add_pdn_stripe -grid $grid -layer M7 -nets $net_name -width $cluster::m7_width -pitch $cluster::slice_w \
      -offset $centre -number_of_straps 1
  }
  # Cuts 0.08 um apart keep the deck's 45 nm between V6 and V7 cuts.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.08
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.08
  incr column
}

# ---------------------------------------------------------------- sensor
# M8 lands on the sensor's M5 supply pins, 0.984 um wide, through the
# windows that its M6 and M7 obstructions leave. pdngen draws a stack's
# landings over its cuts alone once rows and columns are limited: five rows
# and four columns give M6 landings 0.49 um tall and M7 landings 0.37 um wide.
# With five columns pdngen placed no stack at all. The M6 spine straps stop
# at the keep-out, as the M5 ones do at the sensor's own M5 obstruction.
define_pdn_grid -name sensor -macro -cells droop_sensor -voltage_domains CORE \
  -halo [lrepeat 4 $cluster::halo] -obstructions {M6}
add_pdn_connect -grid sensor -layers {M5 M8} -cut_pitch 0.114 -max_rows 5 -max_columns 4
