# ============================================================================
# clock.tcl: macro clock pins on the register tree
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
