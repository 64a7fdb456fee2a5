# ============================================================================
# floorplan.tcl: slice SRAM row and south-edge pins
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# ---------------------------------------------------------------------------
# SRAM row
# ---------------------------------------------------------------------------

# The eight SRAMs stand along the north edge, away from the spine, in four
# facing pairs around pin channels of about 16 um. Channel k holds SRAM k of both
# banks: bank 0 on its west side (FN), bank 1 on its east side (N). The banks
# read on alternate slots into one read register, whose word k selects
# between the two SRAMs of channel k, so that select and register sit at
# the channel's mouth and read data never crosses the slice. Each bank's
# write word reaches all four channels instead, on a path with a whole cycle.
#
# Pairs repeat every 49.536 um, 344 times 0.144 um, the common pitch of the
# M3 and M5 tracks, which leaves 16.096 um channels. Every channel then meets
# its SRAM pins at the same track phase.
set pair [ord::microns_to_dbu 49.536]

# The SRAM's M4 pins are centred 0.012 um above multiples of 0.048 um from its
# origin, as the M4 tracks are from the die's, so the origin goes on a
# multiple of 0.048 um below the core's top edge. With the origin 0.012 or
# 0.024 um off that grid, the router found no path to some pins of bank 1
# (DRT-0255, runs R6 to R10 and S8).
set m4_pitch [ord::microns_to_dbu 0.048]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend srams $inst
  }
}
if { [llength $srams] != 8 } {
  utl::error FLW 921 "Expected 8 SRAMs, found [llength $srams]"
}

# Bank and SRAM number are the first two numbers in the instance name
# (u_tags/g_bank[b].g_sram[k].u_sram/u_ram).
set placed {}
foreach inst $srams {
  if { ![regexp {(\d+)\D+(\d+)} [$inst getName] -> bank index] || $bank > 1 || $index > 3 } {
    utl::error FLW 922 "No bank and SRAM number in [$inst getName]"
  }
  if { [dict exists $placed $bank,$index] } {
    utl::error FLW 923 "Bank $bank SRAM $index appears twice"
  }
  dict set placed $bank,$index [$inst getName]

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set pair_x [expr { [$core xMin] + $index * $pair }]
  set sram_y [expr { (([$core yMax] - $height) / $m4_pitch) * $m4_pitch }]
  if { $bank == 0 } {
    $inst setOrient MY
    $inst setLocation $pair_x $sram_y
  } else {
    $inst setOrient R0
    $inst setLocation [expr { $pair_x + $pair - $width }] $sram_y
  }
  $inst setPlacementStatus FIRM
}

# The placer filled the channels with logic up to the SRAMs' address pins,
# which the pin wires need. Soft blockages keep global placement out of them
# and still admit repair buffers.
foreach index {0 1 2 3} {
  set west [$block findInst [dict get $placed 0,$index]]
  set east [$block findInst [dict get $placed 1,$index]]
  set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] \
    [[$east getBBox] xMin] [[$east getBBox] yMax]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin is on M5 on the south edge, which faces the spine. Port 0's
# channels lie west of the clock pin and port 1's east of it, so each meets
# its own ingress bus. Groups are listed from the clock outwards.
set west_groups {
  {alarm cfg_bias rst_n ready evt_*}
  {rsp_valid rsp_flit* rsp_port rsp_credit}
  {ack0_valid ack0_flit* ack0_credit}
  {in0_valid in0_flit* in0_credit}
}
set east_groups {
  {scan_en test_mode scan_in* scan_out*}
  {snp_valid snp_flit* snp_credit}
  {dac_valid dac_flit* dac_credit}
  {ack1_valid ack1_flit* ack1_credit}
  {in1_valid in1_flit* in1_credit}
}
set track_pitch 0.048
set track_offset 0.012
set pin_tracks 5
set group_gap 2

set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}

proc pin_group_members { patterns ports } {
  set members {}
  foreach pattern $patterns {
    lappend members {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }
  return $members
}

set centre [expr { round(([ord::dbu_to_microns [$die xMax]] / 2.0 - $track_offset) / $track_pitch) }]
set slot_pins [dict create $centre clk]
set used {clk}
foreach side {west east} step [list -$pin_tracks $pin_tracks] {
  set track $centre
  foreach patterns [set ${side}_groups] {
    set members [pin_group_members $patterns $ports]
    if { $side == "west" } {
      set members [lreverse $members]
    }
    foreach name $members {
      incr track $step
      dict set slot_pins $track $name
      lappend used $name
    }
    incr track [expr { $group_gap * $step }]
  }
}

set missing [lmap name $ports { if { $name in $used } continue; set name }]
if { [llength $missing] } {
  utl::error FLW 924 "Ports in no pin group: [join $missing { }]"
}
if { [llength [lsort -unique $used]] != [llength $used] } {
  utl::error FLW 925 "A port falls in two pin groups"
}

dict for {track name} $slot_pins {
  set x [expr { $track_offset + $track * $track_pitch }]
  if { $x < [ord::dbu_to_microns [$core xMin]] || $x > [ord::dbu_to_microns [$core xMax]] } {
    utl::error FLW 926 "Pin $name at $x um lies beyond the core"
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# The place stage drops FOOTPRINT_TCL and runs place_pins again, which moves
# every pin that is not LOCKED (FIXED in DEF; FIRM pins moved in run S7).
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
utl::info FLW 927 "Placed [dict size $slot_pins] pins on the south edge."
