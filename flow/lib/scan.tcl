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
