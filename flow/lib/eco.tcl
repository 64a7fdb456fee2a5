# ============================================================================
# eco.tcl: timing and slew repair on the routed block
# ============================================================================

# The routed slice missed setup in the lookup's S2 to S3 paths, and routing
# pushed flop outputs on long scan and fan-out nets over the 320 ps slew limit
# (run S9). Vt swaps come first, since they keep every footprint and pin and
# the routing stands. What they leave is repaired by sizing and buffering,
# and only the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# The flow's own SDC of the routed stage, with its shift-only setup cut
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
report_figures 6_eco_before

# ---------------------------------------------------------------------------
# Vt swaps
# ---------------------------------------------------------------------------

# A swap calls the global router's callbacks, which crash without an open
# incremental session (signal 11 in GlobalRouter::addDirtyNet, runs S9 and
# S10), and with one they take the detailed wires off every net of a swapped
# cell (901 nets in run S10, found by sign-off's lvs). The swaps are therefore
# only chosen in this session and listed in 6_eco_swaps.txt, and eco_apply.tcl
# makes them on a fresh copy of the routed database.
set swap_file $::env(RESULTS_DIR)/6_eco_swaps.txt
file delete -force $swap_file $::env(RESULTS_DIR)/6_1_fill.odb
global_route -start_incremental

# ASAP7 gives every drive strength of a function one footprint, so a swap can
# still pick a wider cell (AND3x1 to AND3x2 on the worst path of run S10).
# Such a cell goes back to its own width in the fastest flavour and is held
# there, and the swaps run again. The 5 ps margin covers the difference
# between the flow's extraction and sign-off's.
set block [ord::get_db_block]
set db [ord::get_db]
set widths [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

for { set round 0 } { $round < 3 } { incr round } {
  repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -verbose
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $widths $name] || [[$inst getMaster] getWidth] == [dict get $widths $name] } {
      continue
    }
    set fast [regsub {_ASAP7_75t_[A-Z]+$} [dict get $masters $name] _ASAP7_75t_SL]
    $inst swapMaster [$db findMaster $fast]
    $inst setDoNotTouch 1
    utl::info FLW 961 "ECO: $name held at its own width as $fast."
    incr held
  }
  if { !$held } {
    break
  }
}

# ---------------------------------------------------------------------------
# Slew swaps
# ---------------------------------------------------------------------------

# Hold buffers added after global routing left 52 pins over the 320 ps slew
# limit at SS, on the long fan-out nets of BUFx5 and weaker drivers (run
# S12). The driver of every pin within 5% of the limit moves to the fastest
# flavour at its own width, which keeps the wires; a swap that breaks hold
# is taken back.
proc eco_slew_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if { [llength $pins] != $count } {
    utl::error FLW 979 "ECO: read [llength $pins] slew violators of $count from report_check_types."
  }
  return $pins
}

set_max_transition 304 [current_design]
set slew_swaps {}
for { set round 0 } { $round < 2 } { incr round } {
  set swapped 0
  foreach pin_name [eco_slew_pins] {
    set pin [get_pins -quiet $pin_name]
    if { $pin != "" } {
      set net [get_nets -of_objects $pin]
    } else {
      # A port's net, found through its terminal
      set term [$block findBTerm $pin_name]
      if { $term == "NULL" || [$term getNet] == "NULL" } {
        utl::error FLW 966 "ECO: slew violator $pin_name is neither a pin nor a connected port."
      }
      set net [get_nets [[$term getNet] getName]]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set fast [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]]
      if { $fast == "NULL" || [$fast getName] == $master || [$fast getWidth] != [[$inst getMaster] getWidth] } {
        continue
      }
      if { [$inst isDoNotTouch] } {
        continue
      }
      $inst swapMaster $fast
      lappend slew_swaps [list $cell $master]
      incr swapped
    }
  }
  if { !$swapped } {
    break
  }
}
set_max_transition 320 [current_design]

set restored 0
if { [worst_slack -min] < 0 } {
  foreach entry $slew_swaps {
    lassign $entry cell master
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $output slack_min]
      if { $slack ne "" && $slack < 0 } {
        [sta::sta_to_db_inst $cell] swapMaster [$db findMaster $master]
        incr restored
        break
      }
    }
  }
}
utl::info FLW 980 "ECO: [llength $slew_swaps] slew swaps, $restored taken back for hold,\
  [sta::max_slew_violation_count] pins over the slew limit after them."

# ---------------------------------------------------------------------------
# Hold swaps
# ---------------------------------------------------------------------------

# Detailed routing left hold paths a few ps below the flow's margin, most of
# them through RVT logic already, launched by LVT flops (run S14). The
# launching flop and the logic of each such path move to the next slower
# flavour at their own width while their outputs keep 40 ps of setup slack,
# which keeps every wire. What is left gets delay buffers in eco_repair.tcl.
proc eco_slower { master } {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $name] } {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if { $slower != "NULL" && [$slower getWidth] == [$master getWidth] } {
        return $slower
      }
      return "NULL"
    }
  }
  return "NULL"
}

set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_swaps 0
for { set round 0 } { $round < 2 } { incr round } {
  # Pin names first: a timing query invalidates the paths found
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend paths [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  }
  set swapped 0
  foreach names $paths {
    # An output port's hold is the top's budget, not a cell's to mend
    set endpoint [get_pins -quiet [lindex $names 0]]
    if { $endpoint == "" } {
      continue
    }
    set cells {}
    foreach name [lrange $names 1 end] {
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        break
      }
      set cell [get_cells -of_objects $pin]
      if { [lsearch -exact $cells $cell] < 0 } {
        lappend cells $cell
      }
      if { [lindex [split $name /] end] == "CLK" } {
        break
      }
    }
    foreach cell $cells {
      if { [get_property $endpoint slack_min] >= $hold_margin } {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set slower [eco_slower [$inst getMaster]]
      if { $slower == "NULL" || [$inst isDoNotTouch] } {
        continue
      }
      set setup_slack [tcl::mathfunc::min {*}[lmap output [get_pins -of_objects $cell -filter "direction==output"] {
        get_property $output slack_max }]]
      if { $setup_slack < 40 } {
        continue
      }
      $inst swapMaster $slower
      incr swapped
    }
  }
  incr hold_swaps $swapped
  if { !$swapped } {
    break
  }
}
utl::info FLW 981 [format "ECO: %d hold swaps; hold WNS %.1f ps, %d endpoints below zero." \
  $hold_swaps [worst_slack -min] [sta::endpoint_violation_count min]]

report_figures 6_eco_vt

set swaps [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName] } {
    dict set swaps $name [list [dict get $masters $name] [[$inst getMaster] getName]]
  }
}

# ---------------------------------------------------------------------------
# Slew and hold repair
# ---------------------------------------------------------------------------

# Buffers need placement and routing, so this part runs only when the
# extracted routing leaves pins over the slew or capacitance limits, or hold
# misses (run S10: 55 SRAM write-data pins at FF, whose clock the routed tree
# delivers about 68 ps after their registers').
# The routing of that part stopped twice on DRT-1231 (a pin without an
# access point beside a new hold buffer, run S10), so it stays off until its
# routing is made to recover from that.
set eco_buffers 0

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set hold_wns [worst_slack -min]
set hold_violations [sta::endpoint_violation_count min]
utl::info FLW 960 "ECO: $slew_violations slew, $cap_violations capacitance and $hold_violations hold violations after the swaps."
if { $eco_buffers && $slew_violations + $cap_violations + $hold_violations > 0 } {
  # Cells that were placed before stay where they are. New and resized cells
  # are legalized around them.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # The resizer estimates the nets that it changes from their placement, and
  # the extracted parasitics are read again over that estimate for every
  # other net. No incremental global-route session is open: on the routed
  # database its callbacks stopped the repair (RSZ-0074, GRT-0703).
  remove_fillers
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    } elseif { ![$inst isFixed] } {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $before [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }

  # A net with a new or resized pin loses its wires, so that the detailed
  # router connects it again from new guides. So do the nets of the cells
  # beside a new one: a new cell took the only access point of a neighbour's
  # pin, and the router stopped on it (DRT-1231 on an untouched register's D
  # pin, run S10). Global routing runs on the flow's layers and adjustments,
  # which a database read alone does not set.
  set reach [ord::microns_to_dbu 1.0]
  set bucket [ord::microns_to_dbu 5.0]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets [expr { [$box xMin] / $bucket }],[expr { [$box yMin] / $bucket }] $inst
  }
  set touched $changed
  foreach inst $changed {
    set box [$inst getBBox]
    set column [expr { [$box xMin] / $bucket }]
    set row [expr { [$box yMin] / $bucket }]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr { $column + $dx }],[expr { $row + $dy }]
        if { ![dict exists $buckets $key] } {
          continue
        }
        foreach other [dict get $buckets $key] {
          set near [$other getBBox]
          if { [$near xMax] + $reach >= [$box xMin] && [$near xMin] - $reach <= [$box xMax] &&
               [$near yMax] + $reach >= [$box yMin] && [$near yMin] - $reach <= [$box yMax] &&
               [[$other getMaster] getType] != "BLOCK" } {
            lappend touched $other
          }
        }
      }
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 958 "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route again."

  if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) != "" } {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  pin_access
  global_route -congestion_iterations 30
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  estimate_parasitics -global_routing
  report_figures 6_eco_after
}

# ---------------------------------------------------------------------------
# Database of the variant
# ---------------------------------------------------------------------------

write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if { !$eco_buffers || $slew_violations + $cap_violations + $hold_violations == 0 } {
  # Vt swaps only: one line per cell, with its base and new master
  set out [open $swap_file w]
  dict for {name pair} $swaps {
    puts $out [list $name {*}$pair]
  }
  close $out
  utl::info FLW 967 "ECO: [dict size $swaps] swaps listed in [file tail $swap_file]."
} else {
  # Every connected signal net must still have its wires.
  set unrouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
         [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  if { $unrouted } {
    utl::error FLW 965 "ECO: $unrouted signal nets have no wires."
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
