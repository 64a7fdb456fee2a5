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

# The port budgets count from the mean clock arrival of the routed tree, as
# sign-off's do. The routed stage's SDC kept the reference register that the
# clock tree stage had chosen: for S19e the ECO read -9.2 ps on 8 endpoints
# where sign-off read -17.96 ps on 19, from a reference 8.8 ps earlier. The
# cluster's also kept the mesh inputs' minimum delay 15 ps lower, the margin
# of the repair after global routing (route_pre.tcl), so that C16's ECO
# buffered 66 hold endpoints where sign-off found 22. The SDC is therefore
# read again here, with the block's own cuts (block_sdc_cuts in the block's
# eco_sdc.tcl).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_BLOCK)/eco_sdc.tcl
block_sdc_cuts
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

# ---------------------------------------------------------------------------
# Clock-gate enable swaps
# ---------------------------------------------------------------------------

# A clock gate sits near the root of its branch, so its enable has less of
# the cycle than a register's input. In S19e the enables of the ingress
# buffers' gates, decoded from in0_valid and ack0_valid within the 562 ps
# input budget, missed setup by up to 18 ps at sign-off: their logic was
# SLVT already, and each gate's clock came about 130 ps before the mean.
# The clock buffer that drives a failing gate moves to the next slower
# flavour, which gives the gate's check that much more time, and then the
# gate itself to the next faster one, which lowers its setup time. A swap
# stays only where it lowers the total negative setup slack without
# lowering the worst, adds no setup or hold
# violation elsewhere and leaves hold at least where it was; otherwise it is
# taken back. Every swap keeps the footprint and the wires.
proc eco_gate_failing { } {
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3
  set text [sta::redirect_string_end]
  set gates {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)/ENA \(ICG\S+\)\s} $line -> name] } {
      lappend gates $name
    }
  }
  return $gates
}

proc eco_faster { master } {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$from $name] } {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if { $faster != "NULL" && [$faster getWidth] == [$master getWidth] } {
        return $faster
      }
      return "NULL"
    }
  }
  return "NULL"
}

# Swaps inst to master and keeps it only if the figures improve as above
proc eco_gate_try { inst master } {
  set old [$inst getMaster]
  set setup [worst_slack -max]
  set setup_total [total_negative_slack -max]
  set setup_count [sta::endpoint_violation_count max]
  set hold [worst_slack -min]
  set hold_count [sta::endpoint_violation_count min]
  $inst swapMaster $master
  if { [worst_slack -max] >= $setup && [total_negative_slack -max] > $setup_total &&
       [sta::endpoint_violation_count max] <= $setup_count &&
       [worst_slack -min] >= min($hold, 0.0) && [sta::endpoint_violation_count min] <= $hold_count } {
    return 1
  }
  $inst swapMaster $old
  return 0
}

set gate_swaps 0
for { set round 0 } { $round < 4 } { incr round } {
  set swapped 0
  foreach name [eco_gate_failing] {
    set cell [get_cells -quiet $name]
    if { [llength $cell] != 1 } {
      utl::error FLW 1025 "ECO: clock gate $name is not in the design."
    }
    set gate [sta::sta_to_db_inst $cell]
    set clock_net [[$gate findITerm CLK] getNet]
    set driver "NULL"
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver != "NULL" && ![$driver isDoNotTouch] && [string match BUF* [[$driver getMaster] getName]] } {
      set slower [eco_slower [$driver getMaster]]
      if { $slower != "NULL" && [eco_gate_try $driver $slower] } {
        utl::info FLW 1026 "ECO: clock buffer [$driver getName] to [$slower getName] for the enable of $name."
        incr swapped
        continue
      }
    }
    set faster [eco_faster [$gate getMaster]]
    if { $faster != "NULL" && ![$gate isDoNotTouch] && [eco_gate_try $gate $faster] } {
      utl::info FLW 1027 "ECO: clock gate $name to [$faster getName]."
      incr swapped
    }
  }
  incr gate_swaps $swapped
  if { !$swapped } {
    break
  }
}
utl::info FLW 1028 [format "ECO: %d clock-gate enable swaps; setup WNS %.1f ps, %d endpoints below zero." \
  $gate_swaps [worst_slack -max] [sta::endpoint_violation_count max]]

# ---------------------------------------------------------------------------
# Port registers' clock latency
# ---------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period of
# the mean clock latency at every corner (ASAP7 with macros), each latency
# taken midway between early and late as sign-off's own procedure in
# /opt/signoff/sdc.tcl does. In S19e 21 of 1,965 port registers, the response
# output registers behind two copies of their clock gate, lay up to 49.9 ps
# before the mean against 46.85 ps. The clock buffer that drives the gate or
# register of one that lies too early moves to the next slower flavour; it
# stays only where fewer port registers lie outside and setup and hold get no
# worse, as for the clock-gate swaps above.
proc eco_port_clock_pins { } {
  # Names first: a timing query, the next search too, invalidates the paths
  # found
  set names {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  }
  set found [dict create]
  foreach list $names {
    # The endpoint's register, and the launching register of an output path
    set endpoint [get_pins -quiet [lindex $list 0]]
    if { $endpoint != "" } {
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
      if { $clock != "" } {
        dict set found [get_full_name $clock] $clock
      }
    }
    foreach name $list {
      if { [lindex [split $name /] end] == "CLK" } {
        set clock [get_pins -quiet $name]
        if { $clock != "" } {
          dict set found $name $clock
        }
        break
      }
    }
  }
  # Only registers: gates and macros have no latency of their own here
  lassign [::clock_arrival::measure clk] name latencies means
  return [lmap clock [dict values $found] { expr { [dict exists $latencies $clock] ? $clock : [continue] } }]
}

# {pin deviation} of the port registers that lie too early, worst first
proc eco_port_outside { clock_pins } {
  lassign [::clock_arrival::measure clk] name latencies means
  set limit [expr { 0.05 * [sta::time_ui_sta [get_property [get_clocks clk] period]] }]
  set outside {}
  foreach pin $clock_pins {
    if { ![dict exists $latencies $pin] } {
      continue
    }
    set worst 0.0
    dict for {corner time} [dict get $latencies $pin] {
      set worst [expr { max($worst, [dict get $means $corner] - $time) }]
    }
    if { $worst > $limit } {
      lappend outside [list $pin $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $outside]
}

set port_pins [eco_port_clock_pins]
set port_swaps 0
if { [llength $port_pins] } {
  for { set round 0 } { $round < 4 } { incr round } {
    set outside [eco_port_outside $port_pins]
    if { ![llength $outside] } {
      break
    }
    set swapped 0
    foreach entry $outside {
      set pin [lindex $entry 0]
      # Up the clock net of the register, through a gate to its clock
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set driver "NULL"
      for { set level 0 } { $level < 3 && $net != "NULL" } { incr level } {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver [$iterm getInst]
          }
        }
        if { $driver == "NULL" || [string match BUF* [[$driver getMaster] getName]] } {
          break
        }
        set clock_iterm [$driver findITerm CLK]
        set net [expr { $clock_iterm == "NULL" ? "NULL" : [$clock_iterm getNet] }]
      }
      if { $driver == "NULL" || [$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set slower [eco_slower [$driver getMaster]]
      if { $slower == "NULL" } {
        continue
      }
      set before [llength $outside]
      set setup [worst_slack -max]
      set hold [worst_slack -min]
      set hold_count [sta::endpoint_violation_count min]
      set old [$driver getMaster]
      $driver swapMaster $slower
      if { [llength [eco_port_outside $port_pins]] < $before && [worst_slack -max] >= min($setup, 0.0) &&
           [worst_slack -min] >= min($hold, 0.0) && [sta::endpoint_violation_count min] <= $hold_count } {
        utl::info FLW 1031 "ECO: clock buffer [$driver getName] to [$slower getName] for the port register [get_full_name $pin]."
        incr swapped
        break
      }
      $driver swapMaster $old
    }
    incr port_swaps $swapped
    if { !$swapped } {
      break
    }
  }
}
utl::info FLW 1032 [format "ECO: %d clock buffer swaps for the port registers; %d of %d outside 5%% of the period from the mean latency." \
  $port_swaps [llength [eco_port_outside $port_pins]] [llength $port_pins]]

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
