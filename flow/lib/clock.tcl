# ============================================================================
# clock.tcl: macro clock pins, clock gate copies and tree levels
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers that they talk to. Their clock pins are taken off
# before clock_tree_synthesis and put back on the register tree after it.

proc clock_macro_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin != "" && [get_property $pin is_clock] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_detach_macros { } {
  set ::clock_macro_roots {}
  foreach iterm [clock_macro_pins] {
    lappend ::clock_macro_roots [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  utl::info FLW 911 "Clock pins of [llength $::clock_macro_roots] macros taken off the tree."
}

proc clock_is_register_pin { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match "ICG*" [$master getName]] } {
    return 0
  }
  set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
  expr { $pin != "" && [get_property $pin is_register_clock] }
}

# Nets below a root that reach registers, through the tree's buffers and
# inverters only, so a gated branch stays with its own gate.
proc clock_leaf_nets { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [clock_is_register_pin $iterm] } {
        set feeds_register 1
      }
    }
    if { $feeds_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        return [list $x $y]
      }
    }
  }
  return {}
}

# Macro clock pins within reach of each other share one clock buffer, which
# is placed at their centre and driven from the leaf net of their own root
# whose driver lies nearest. A pin hung straight on a leaf far from its
# registers got over 300 ps of wire delay and broke hold at the SRAM inputs.
proc clock_attach_macros { buffer {reach 30.0} } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]

  set clusters {}
  foreach entry $::clock_macro_roots {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for { set index 0 } { $index < [llength $clusters] } { incr index } {
      lassign [lindex $clusters $index] cluster_root cluster_x cluster_y pins
      if { $cluster_root == $root && abs($cluster_x - $x) + abs($cluster_y - $y) <= $reach } {
        lappend pins $iterm
        lset clusters $index [list $root $cluster_x $cluster_y $pins]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend clusters [list $root $x $y [list $iterm]]
    }
  }

  set count 0
  foreach cluster $clusters {
    lassign $cluster root x y pins
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr sum_x $pin_x
      incr sum_y $pin_y
    }
    set x [expr { $sum_x / [llength $pins] }]
    set y [expr { $sum_y / [llength $pins] }]

    set best $root
    set best_distance inf
    foreach leaf [clock_leaf_nets $root] {
      set xy [clock_driver_xy $leaf]
      if { $xy == {} } {
        continue
      }
      set distance [expr { abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y) }]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }

    set name clock_macro_$count
    set cell [odb::dbInst_create $block [$db findMaster $buffer] ${name}_buffer]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$cell findITerm A] connect $best
    [$cell findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
      utl::info FLW 912 "[[$iterm getInst] getName] clock from [$best getName] by $name."
    }
    incr count
  }
}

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
