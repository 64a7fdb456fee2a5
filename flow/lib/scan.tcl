# ============================================================================
# scan.tcl: scan flop swap and chain stitching by odb
# ============================================================================

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# ASAP7 has no scan flop with an asynchronous set or reset, so DFFASRHQN and
# every other flop stay as they are.
proc scan_swap { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
      if { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
        incr kept
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 901 "No scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  utl::info FLW 902 "Scan swap: $swapped flops to SDFH, $kept other sequential cells kept."
  return $swapped
}

# ---------------------------------------------------------------------------
# Port tracing
# ---------------------------------------------------------------------------

proc scan_is_buffer { inst } {
  string match "BUFx*" [[$inst getMaster] getName]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_new_buffer { name x y } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$db findMaster $::scan_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that the first scan input of a chain reads: the port net, or the
# output of the port buffer. An unbuffered port gets a buffer of its own.
proc scan_in_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]] } {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [scan_new_buffer scan_input_[regsub -all {\W} $port_name _] [$box xMin] [$box yMin]]
  set inner [odb::dbNet_create $block ${port_name}_scan]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Drives a scan output port from the chain's last QN. The constant that the
# RTL ties to the port is removed, and port buffers are kept.
proc scan_out_connect { port_name source x y } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set sink "NULL"
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }

  if { $driver != "NULL" } {
    set tie [$driver getInst]
    $driver disconnect
    set used 0
    foreach iterm [$tie getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getSigType] == "SIGNAL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $tie
    }
  }

  if { $sink != "NULL" } {
    $sink disconnect
    $sink connect $source
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  } else {
    set buffer [scan_new_buffer scan_output_[regsub -all {\W} $port_name _] $x $y]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
  }
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Flops in one strip run north along its west half and back south along its
# east half, in serpentine bands, so both chain ends lie near the south edge.
proc scan_strip_order { flops band } {
  set sorted [lsort -real -index 1 $flops]
  set half [expr { [llength $sorted] / 2 }]
  set order {}
  foreach side {west east} part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr { int([lindex $flop 2] / $band) }] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $side == "east" } {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if { $turn % 2 } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr turn
    }
  }
  return $order
}

# Flops on one clock net share their clock path, so a chain link between
# them needs no hold repair. Flops are taken in groups by clock net, split
# into pieces of at most size flops by location; each group is a list of
# {centre_x centre_y flops}.
proc scan_clock_groups { flops size band } {
  set nets {}
  foreach flop $flops {
    set clock [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend nets $clock $flop
  }
  set groups {}
  dict for {clock members} $nets {
    set members [scan_strip_order $members $band]
    for { set first 0 } { $first < [llength $members] } { incr first $size } {
      set piece [lrange $members $first [expr { $first + $size - 1 }]]
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $piece {
        set sum_x [expr { $sum_x + [lindex $flop 1] }]
        set sum_y [expr { $sum_y + [lindex $flop 2] }]
      }
      set count [llength $piece]
      lappend groups [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $piece]
    }
  }
  return $groups
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# Stitches every scan flop into chains by location after global placement.
# in_format and out_format give the port names (scan_in[%d]). A chain never
# ends on a flop whose name matches tail_exclude, such as a synchronizer's
# first stage. Ports without a buffer get one of the master given.
proc scan_stitch { chains in_format out_format tail_exclude buffer {band 5.4} {group_size 96} } {
  set ::scan_buffer $buffer
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend flops [list $inst \
        [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    }
  }
  set total [llength $flops]
  if { $total < $chains } {
    utl::error FLW 903 "Only $total scan flops for $chains chains"
  }

  # Groups go to chains by their centre from west to east, and a chain takes
  # its groups, and each group its flops, in the strip order above.
  set groups [lsort -real -index 0 [scan_clock_groups $flops $group_size $band]]
  set lengths {}
  set next 0
  set consumed 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set target [expr { ($chain + 1) * $total / $chains }]
    set taken {}
    while { $next < [llength $groups] && ($consumed < $target || $chain == $chains - 1) } {
      set group [lindex $groups $next]
      lappend taken [list $group {*}[lrange $group 0 1]]
      incr consumed [llength [lindex $group 2]]
      incr next
    }
    set order {}
    foreach entry [scan_strip_order $taken $band] {
      lappend order {*}[lindex $entry 0 2]
    }
    if { [llength $order] == 0 } {
      utl::error FLW 906 "Chain $chain has no flops"
    }

    set tail [expr { [llength $order] - 1 }]
    while { $tail >= 0 && [scan_name_matches [[lindex $order $tail 0] getName] $tail_exclude] } {
      incr tail -1
    }
    if { $tail < 0 } {
      utl::error FLW 904 "Chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [scan_in_net [format $in_format $chain]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        $output connect $previous
      }
    }
    lassign [lindex $order end] inst x y
    set location [$inst getLocation]
    scan_out_connect [format $out_format $chain] $previous {*}$location
    lappend lengths [llength $order]
  }

  utl::info FLW 905 "Scan stitch: $total flops in $chains chains of [join $lengths {, }]."
  return $lengths
}

proc scan_name_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Reorder after the clock tree
# ---------------------------------------------------------------------------

proc scan_is_repeater { inst } {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The scan input that a flop's QN net reaches, through the buffers that
# placement repair put on it, with the buffers passed
proc scan_next_si { net } {
  set nets [list $net]
  set passed {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" && [string match "SDFH*" [[$inst getMaster] getName]] } {
        return [list $iterm $passed]
      }
      if { [scan_is_repeater $inst] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
          lappend passed $inst
        }
      }
    }
  }
  return [list "NULL" $passed]
}

# Nets reached from a net through buffers
proc scan_buffered_nets { net } {
  set found [list $net]
  for { set i 0 } { $i < [llength $found] } { incr i } {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [scan_is_repeater $inst] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# The net whose load is the chain's first SI, past any port buffers and
# repeaters
proc scan_head_net { port_name } {
  lassign [scan_next_si [[[ord::get_db_block] findBTerm $port_name] getNet]] si passed
  if { $si == "NULL" } {
    utl::error FLW 908 "$port_name reaches no scan input"
  }
  return [$si getNet]
}

# The input pin that takes the chain's last QN towards its scan_out port:
# walking back from the port, the input of the last buffer that serves the
# port alone. A net with other loads ends the walk, since the buffers before
# it also drive logic: in C9 the walk went on through a repair buffer that
# also fed ms0_snp1_flit[16], and the reorder moved that output to another
# flop (record C9, section 7).
proc scan_tail_sink { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set sink "NULL"
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 2 } {
      break
    }
  }
  if { $sink == "NULL" } {
    utl::error FLW 909 "$port_name has no buffer between it and its chain"
  }
  return $sink
}

proc scan_location { inst } {
  set box [$inst getBBox]
  list $inst [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_leaf_steps { order } {
  set steps 0
  for { set i 1 } { $i < [llength $order] } { incr i } {
    if { [[[lindex $order $i 0] findITerm CLK] getNet] != [[[lindex $order [expr { $i - 1 }] 0] findITerm CLK] getNet] } {
      incr steps
    }
  }
  return $steps
}

# A buffer left without loads goes, and so does its input buffer in turn
proc scan_remove_unloaded { buffers } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    set kept {}
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if { $output != "NULL" } {
        set loads [expr { [llength [$output getITerms]] - 1 + [llength [$output getBTerms]] }]
      }
      if { $loads > 0 } {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

# Chains are stitched before the clock tree exists, so neighbours on a chain
# hang on different leaves: in run C6, 11,943 of the top's 12,482 hold fixes
# and in S12 7,435 of the slice's 7,788 served a scan input. Once the tree is
# built, each chain keeps its flops, its ports and its end near the scan_out
# pin, and takes the flops leaf by leaf, so that only a step from one leaf
# to the next can need a hold fix. Each link is then a direct wire from QN to
# SI, and buffers that only served a link are removed.
proc scan_reorder { first chains in_format out_format tail_exclude {band 5.4} } {
  set total_before 0
  set total_after 0
  set removed 0
  for { set chain $first } { $chain < $first + $chains } { incr chain } {
    set head [scan_head_net [format $in_format $chain]]
    set sink [scan_tail_sink [format $out_format $chain]]

    set order {}
    set inputs {}
    set buffers {}
    set net $head
    while { 1 } {
      lassign [scan_next_si $net] si passed
      if { $si == "NULL" } {
        break
      }
      if { $net != $head } {
        lappend buffers {*}$passed
      }
      lappend inputs $si
      lappend order [scan_location [$si getInst]]
      set net [[[$si getInst] findITerm QN] getNet]
      if { [llength $order] > 100000 } {
        utl::error FLW 910 "Chain $chain does not end"
      }
    }
    if { [lsearch -exact [scan_buffered_nets $net] [$sink getNet]] < 0 } {
      utl::error FLW 911 "Chain $chain does not reach its scan_out buffer"
    }

    # leaves in strip order, each leaf's flops in strip order
    set leaves {}
    foreach flop $order {
      dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set groups {}
    dict for {clock members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $members {
        set sum_x [expr { $sum_x + [lindex $flop 1] }]
        set sum_y [expr { $sum_y + [lindex $flop 2] }]
      }
      set count [llength $members]
      lappend groups [list [scan_strip_order $members $band] [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
    set reordered {}
    foreach group [scan_strip_order $groups $band] {
      lappend reordered {*}[lindex $group 0]
    }

    # the end stays near the old one, which lies near the scan_out pin
    lassign [lindex $order end] old_end end_x end_y
    lassign [lindex $reordered 0] new_first first_x first_y
    lassign [lindex $reordered end] new_last last_x last_y
    if { abs($first_x - $end_x) + abs($first_y - $end_y) < abs($last_x - $end_x) + abs($last_y - $end_y) } {
      set reordered [lreverse $reordered]
    }
    set tail [expr { [llength $reordered] - 1 }]
    while { $tail >= 0 && [scan_name_matches [[lindex $reordered $tail 0] getName] $tail_exclude] } {
      incr tail -1
    }
    if { $tail < 0 } {
      utl::error FLW 912 "Chain $chain has no flop that may end it"
    }
    set reordered [concat [lreplace $reordered $tail $tail] [list [lindex $reordered $tail]]]

    # connect again
    foreach si $inputs {
      $si disconnect
    }
    set sink_net [$sink getNet]
    $sink disconnect
    if { $sink_net != $net } {
      lappend buffers [[scan_driver $sink_net] getInst]
    }
    set previous $head
    foreach flop $reordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $sink connect $previous
    incr removed [scan_remove_unloaded [lsort -unique $buffers]]

    incr total_before [scan_leaf_steps $order]
    incr total_after [scan_leaf_steps $reordered]
  }
  utl::info FLW 913 "Scan reorder: steps between clock leaves $total_before before, $total_after after; $removed buffers without loads removed."
  return $total_after
}
