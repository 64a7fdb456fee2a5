# ============================================================================
# cts_pre.tcl: clock gates split and the slice's clock tree built
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------------------
# Clock gate split
# ---------------------------------------------------------------------------

# Sinks of one gate, split in two across the longer side of their box until
# each part has at most max_sinks pins and spans at most max_span um.
proc clock_split_parts { sinks max_sinks max_span } {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span [ord::dbu_to_microns [expr { max($width, $height) }]]
  if { [llength $sinks] <= $max_sinks && $span <= $max_span } {
    return [list $sinks]
  }

  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr { $axis ? $y : $x }] [[$iterm getInst] getName] $iterm]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set half [expr { [llength $keyed] / 2 }]
  set low [lmap entry [lrange $keyed 0 [expr { $half - 1 }]] { lindex $entry 2 }]
  set high [lmap entry [lrange $keyed $half end] { lindex $entry 2 }]
  return [concat [clock_split_parts $low $max_sinks $max_span] \
    [clock_split_parts $high $max_sinks $max_span]]
}

proc clock_centre { sinks } {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
}

# A gate whose registers spread across the slice got three buffer levels of
# its own, and the tree builder then delayed every other branch to match it
# (seven delay buffers, 175 ps, on the free registers of run S9). Each gate is
# copied once for each local group of its registers and placed among them,
# with the same clock, enable and test-enable nets, and drives its group
# directly.
proc clock_split_gates { max_sinks max_span master } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if { ![string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { ![llength $sinks] } {
      continue
    }
    set parts [clock_split_parts $sinks $max_sinks $max_span]
    incr gates
    $inst swapMaster [$db findMaster $master]

    lassign [clock_centre [lindex $parts 0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    for { set index 1 } { $index < [llength $parts] } { incr index } {
      set name [$inst getName]_part$index
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set part_net [odb::dbNet_create $block [$net getName]_part$index]
      $part_net setSigType CLOCK
      [$copy findITerm GCLK] connect $part_net
      foreach iterm [lindex $parts $index] {
        $iterm disconnect
        $iterm connect $part_net
      }
      lassign [clock_centre [lindex $parts $index]] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 956 "Clock gates split: $gates gates, $copies copies added."
}

# ---------------------------------------------------------------------------
# Tree levels
# ---------------------------------------------------------------------------

# One buffer at the centre of each group of pins, driving a new net. The
# pins are moved from their net to the buffer's, the buffer's input takes
# their place on the old net, and the inputs are returned. A net must not
# share its name with an instance: the SPEF reader then takes the net's
# nodes (clock_leaf_19:141) for pins of that instance and drops them.
proc clock_drive_groups { groups master prefix } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inputs {}
  set index 0
  foreach pins $groups {
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_buffer_$index]
    lassign [clock_centre $pins] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source [[lindex $pins 0] getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# The tree from the clock pin: a root buffer above the pin, trunk buffers
# for eighths of the slice, region buffers, and at the bottom the clock gates and
# the leaf buffers of the free registers and of the SRAMs.
# Every register is four cells from the pin, so its latency is the same
# few stages everywhere. The tree builder's H-tree reached every gate through
# five buffers. With four trunks each trunk net carried 70 fF and took
# 90 ps, so there are eight.
proc clock_build_tree { clock leaf_sinks leaf_span region_pins region_span } {
  set block [ord::get_db_block]
  set net [$block findNet $clock]

  set free {}
  set gates {}
  set macros {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master getType] == "BLOCK" } {
      lappend macros $iterm
    } elseif { [string match "ICG*" [$master getName]] } {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  set leaves [clock_drive_groups [clock_split_parts $free $leaf_sinks $leaf_span] \
    BUFx4_ASAP7_75t_L clock_leaf]

  # The two SRAMs of a pin channel share a leaf buffer at the channel's
  # mouth, at the same depth as the registers that they talk to.
  lappend leaves {*}[clock_drive_groups [clock_split_parts $macros 2 30.0] \
    BUFx12f_ASAP7_75t_L clock_macro]

  set regions [clock_drive_groups \
    [clock_split_parts [concat $gates $leaves] $region_pins $region_span] \
    BUFx24_ASAP7_75t_L clock_region]
  set trunks [clock_drive_groups [clock_split_parts $regions [expr { ([llength $regions] + 7) / 8 }] 1e6] \
    BUFx24_ASAP7_75t_L clock_trunk]

  set root [clock_drive_groups [list $trunks] BUFx24_ASAP7_75t_L clock_root]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  set root_inst [[lindex $root 0] getInst]
  $root_inst setLocation [$box xMin] [expr { [$box yMax] + [ord::microns_to_dbu 2.0] }]

  utl::info FLW 957 "Clock tree: [llength $leaves] leaf buffers, [llength $gates] gates,\
    [llength $regions] region and [llength $trunks] trunk buffers."
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# A gate copy drives at most 24 registers in 30 um directly, about 20 fF,
# which ICGx5 drives in about 55 ps at SS with a 70 ps slew.
clock_split_gates 24 30.0 ICGx5_ASAP7_75t_R

# Region buffers drive up to 40 gates and leaf buffers in 80 um
clock_build_tree clk 24 30.0 40 80.0
global_connect

# The SRAMs are on the tree already, so the clock tree stage puts none back.
set ::clock_macro_roots {}
