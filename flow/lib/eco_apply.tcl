# ============================================================================
# eco_apply.tcl: the ECO's Vt swaps made on the routed block
# ============================================================================

# Only odb edits the database here. With no resizer and no global router in
# the session, no callback takes a wire off a net, so the routing of the base
# stands as it was and is checked net by net.
read_db $::env(ECO_BASE_RESULTS)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Routing of the base
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    dict set wires [$net getName] [list [$wire length] [$wire count]]
  }
}
if { [dict size $wires] == 0 } {
  utl::error FLW 969 "ECO: the routed base has no detailed wires."
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

proc pin_names { master } {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

set swap_file $::env(RESULTS_DIR)/6_eco_swaps.txt
set in [open $swap_file]
set swaps 0
while { [gets $in line] >= 0 } {
  if { [catch { llength $line } fields] || $fields != 3 } {
    utl::error FLW 970 "ECO: unreadable line in [file tail $swap_file]: $line"
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 971 "ECO: $name is not in the routed base."
  }
  set old [$inst getMaster]
  set new [$db findMaster $to]
  if { [$old getName] != $from || $new == "NULL" } {
    utl::error FLW 972 "ECO: $name is [$old getName] in the base, swap listed from $from to $to."
  }

  # A flavour swap must keep the footprint and every pin, or the wires
  # would no longer meet the cell.
  if { [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] ||
       [pin_names $new] != [pin_names $old] } {
    utl::error FLW 973 "ECO: $from and $to of $name differ in size or pins."
  }
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }

  if { ![$inst swapMaster $new] || [[$inst getMaster] getName] != $to } {
    utl::error FLW 974 "ECO: $name was not swapped to $to."
  }
  foreach iterm [$inst getITerms] {
    if { [dict get $pins [[$iterm getMTerm] getName]] != [$iterm getNet] } {
      utl::error FLW 975 "ECO: pin [[$iterm getMTerm] getName] of $name changed net in the swap."
    }
  }
  incr swaps
}
close $in

# ---------------------------------------------------------------------------
# Wire check
# ---------------------------------------------------------------------------

dict for {name shape} $wires {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    utl::error FLW 976 "ECO: net $name lost its wires."
  }
  set wire [$net getWire]
  if { [list [$wire length] [$wire count]] != $shape } {
    utl::error FLW 977 "ECO: the wires of net $name changed."
  }
}
utl::info FLW 978 "ECO: $swaps swaps made, wires of [dict size $wires] nets unchanged."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
