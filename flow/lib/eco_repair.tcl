# ============================================================================
# eco_repair.tcl: slew and hold repair on the routed block
# ============================================================================

# The Vt swaps left 13 pins over the 320 ps slew limit at SS, all loads of one
# 57-pin select net driven by a BUFx5 in SLVT already (sign-off of run S12e).
# Each net with a pin within 5% of the limit is repaired at its driver. On a
# net whose loads spread over more than 30 um the wire dominates: there a
# buffer near the half of the loads farthest from the driver takes them. A
# wider driver alone left such a net (60 um, 28 loads) at 327.5 ps at FF once
# rerouted (run S12e2), and a copy of the driver fed from its input lost
# 13 ps of setup where that input net was routed again (run S12e3), so the
# buffer hangs on the output net and the input nets keep their wires.
# Otherwise the driver takes the next wider cell of its function until its
# pins fall below the margin. New and resized cells are
# legalized with every other cell held, and only their nets and those of
# their neighbours are routed again. The routed result is then extracted as
# the final report does: drivers of nets still within 5% of the slew limit
# take wider cells and are routed once more, and routed nets that came closer
# to a wide clock wire than its rule's spacing are routed once more with that
# clearance.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(LAYER_PARASITICS_FILE)
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

# The swaps kept every wire, so the base's extraction holds for the swapped
# database.
set base $::env(ECO_BASE_RESULTS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------- violators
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
    utl::error FLW 985 "ECO repair: read [llength $pins] slew violators of $count."
  }
  return $pins
}

# The net of a violating pin or port
proc eco_violator_net { name } {
  set pin [get_pins -quiet $name]
  if { $pin != "" } {
    return [get_full_name [get_nets -of_objects $pin]]
  }
  set term [[ord::get_db_block] findBTerm $name]
  if { $term == "NULL" || [$term getNet] == "NULL" } {
    utl::error FLW 986 "ECO repair: slew violator $name is neither a cell pin nor a connected port."
  }
  set name [[$term getNet] getName]
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [get_nets -quiet $pattern]
    if { [llength $net] == 1 } {
      return [get_full_name $net]
    }
  }
  utl::error FLW 984 "ECO repair: the net $name of port [$term getName] is not found in the timing graph."
}

# With ECO_SLEW_SKIP_PORT_NETS set, nets that reach a port of the block are
# left out: at the cluster the mesh port buffers stand in the egress's
# crowded corner, and their wider cells there made the router stop on
# DRT-1231 or leave 530 markers (C9's ECO attempts). Their slew is the
# port budget's, which sign-off judges.
proc eco_slew_nets { } {
  set block [ord::get_db_block]
  set nets [dict create]
  set skipped 0
  foreach name [eco_slew_pins] {
    set net_name [eco_violator_net $name]
    if { [info exists ::env(ECO_SLEW_SKIP_PORT_NETS)] && $::env(ECO_SLEW_SKIP_PORT_NETS) } {
      set db_net [$block findNet $net_name]
      if { $db_net == "NULL" } {
        set db_net [$block findNet [string map {\\ {}} $net_name]]
      }
      if { $db_net != "NULL" && [llength [$db_net getBTerms]] } {
        if { ![dict exists $nets $net_name] } {
          incr skipped
        }
        dict set nets $net_name 0
        continue
      }
    }
    dict set nets $net_name 1
  }
  if { $skipped } {
    utl::warn FLW 1007 "ECO repair: $skipped port nets near the slew limit are left to the port budget."
  }
  return [dict keys [dict filter $nets value 1]]
}

proc eco_net_violates { net_name } {
  foreach name [eco_slew_pins] {
    if { [eco_violator_net $name] == $net_name } {
      return 1
    }
  }
  return 0
}

# A clock net reaches a register's or clock gate's clock pin. Its wires stay,
# since routing one again moved the slice's clock arrivals (run S12e5).
proc eco_is_clock { net } {
  if { [$net getSigType] == "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK} } {
      return 1
    }
  }
  return 0
}

# Nets held from repair by the route stage keep their wires
proc eco_kept { net } {
  return [expr { [$net isDoNotTouch] || [eco_is_clock $net] }]
}

# Wider cells of the same function and flavour, with the same pins, weakest
# first
proc eco_wider_masters { master } {
  if { ![regexp {^([A-Za-z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> family drive fast flavour] } {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set own [string map {p .} $drive]
  set wider {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { [regexp "^${family}x(\[0-9p\]+)f?_ASAP7_75t_${flavour}\$" [$candidate getName] -> other]
           && [string map {p .} $other] > $own
           && [lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] == $pins } {
        lappend wider [list [string map {p .} $other] [$candidate getName]]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $wider] { lindex $entry 1 }]
}

# Hold endpoints below the flow's margin, worst first
proc eco_hold_pins { margin } {
  sta::redirect_string_begin
  report_checks -path_delay min -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin required arrival slack] } {
      lappend pins [list $pin $slack]
    }
  }
  return [lmap entry [lsort -real -index 1 $pins] { lindex $entry 0 }]
}

# Delay buffers need routing, so only endpoints that still miss hold after
# the Vt swaps get them, up to the flow's margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_pins [eco_hold_pins 0]
if { [llength $hold_pins] < [sta::endpoint_violation_count min] } {
  utl::error FLW 914 "ECO repair: read [llength $hold_pins] hold endpoints below zero, fewer than the [sta::endpoint_violation_count min] that miss hold."
}

# Nets with markers of the route stage
set drc_report [string map {/results/ /reports/} $base]/5_route_drc.rpt
if { ![file exists $drc_report] } {
  utl::error FLW 920 "ECO repair: the route stage's marker report $drc_report is missing."
}
set in [open $drc_report]
set text [read $in]
close $in
set base_markers [regexp -all {violation type:} $text]
set marker_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 928 "ECO repair: net $name of a routing marker is not in the database."
  }
  if { ![$net isSpecial] && ![eco_kept $net] } {
    dict set marker_nets [$net getName] $net
  }
}

set_max_transition 304 [current_design]
set nets [eco_slew_nets]
utl::info FLW 987 "ECO repair: [llength $nets] nets with pins within 5% of the slew limit, [llength $hold_pins] hold endpoints below zero, [dict size $marker_nets] nets with routing markers."
# ---------------------------------------------------------------- setup through hold cells
# The repair after the clock tree aims hold 25 ps high with the slowest delay
# cell that fits, so a few input paths carry far more delay than hold asks:
# in S19e ack0_flit[29] ran through an HB4xp67 of 160 ps at SS to a register
# that met hold by 99 ps at FF, and in a trial in which the ack input's clock
# gates were made LVT, which moved that register's clock earlier, its setup
# missed by 3 ps. On each path that still
# misses setup, a delay cell takes the next faster of the cells below while
# every path through it keeps the flow's hold margin; it is then placed and
# routed again as a resized cell.
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set delay_resized {}
set delay_originals [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend paths [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  }
  set changed 0
  foreach names $paths {
    # The pins run from the endpoint back to the launching clock pin
    set endpoint [get_pins -quiet [lindex $names 0]]
    if { $endpoint == "" } {
      continue
    }
    foreach name [lrange $names 1 end] {
      if { [lindex [split $name /] end] == "CLK" } {
        break
      }
      set pin [get_pins -quiet $name]
      if { $pin == "" || [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set index [lsearch -exact $delay_cells [[$inst getMaster] getName]]
      if { $index < 0 || $index == [llength $delay_cells] - 1 || [$inst isDoNotTouch] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set before [get_property $endpoint slack_max]
      replace_cell $cell [lindex $delay_cells [expr { $index + 1 }]]
      if { [get_property $pin slack_min] < $hold_margin || [get_property $endpoint slack_max] <= $before } {
        replace_cell $cell $master
        continue
      }
      if { ![dict exists $delay_originals $inst] } {
        dict set delay_originals $inst [list $master {*}[$inst getLocation]]
      }
      incr changed
    }
  }
  if { !$changed } {
    break
  }
}
dict for {inst original} $delay_originals {
  if { [[$inst getMaster] getName] != [lindex $original 0] } {
    lappend delay_resized $inst
    utl::info FLW 1029 "ECO repair: delay cell [$inst getName] from [lindex $original 0] to [[$inst getMaster] getName] for setup."
  }
}
utl::info FLW 1030 [format "ECO repair: %d delay cells made faster for setup; setup WNS %.1f ps, %d endpoints below zero." \
  [llength $delay_resized] [worst_slack -max] [sta::endpoint_violation_count max]]

if { $nets == {} && $hold_pins == {} && $delay_resized == {} } {
  set_max_transition 320 [current_design]
  utl::info FLW 988 "ECO repair: nothing to repair, the database stands."
  exit
}

set hold_before [worst_slack -min]
set resized $delay_resized
# Resized cells' masters and places before the sizing, for eco_legalize
set eco_originals $delay_originals
set split_nets {}
foreach net_name $nets {
  set kept_net [$block findNet $net_name]
  if { $kept_net == "NULL" } {
    set kept_net [$block findNet [string map {\\ {}} $net_name]]
  }
  # A top-level bus net keeps its escaped brackets in the database
  # (rsp_flit\[368\] in C10's repair, which STA names rsp_flit[368])
  if { $kept_net == "NULL" } {
    set kept_net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if { $kept_net == "NULL" } {
    utl::error FLW 919 "ECO repair: net $net_name is not in the database."
  }
  if { [eco_kept $kept_net] } {
    utl::warn FLW 917 "ECO repair: $net_name is held from repair and keeps its slew."
    continue
  }
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  if { [llength $driver] == 0 } {
    utl::warn FLW 929 "ECO repair: $net_name is driven by an input port and keeps its slew."
    continue
  }
  if { [llength $driver] != 1 } {
    utl::error FLW 989 "ECO repair: net $net_name has [llength $driver] drivers."
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set output [lindex [split [get_full_name $driver] /] end]
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      incr outputs
    }
  }
  if { $outputs != 1 } {
    utl::error FLW 990 "ECO repair: $net_name is driven by $master with $outputs connected outputs."
  }

  # Loads and their spread
  set db_net [[$inst findITerm $output] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$load_inst findITerm [lindex [split [get_full_name $pin] /] end]] getAvgXY] found x y
    lappend loads [list $pin $x $y]
    lappend xs $x
    lappend ys $y
  }
  # A port as the only load leaves no spread
  if { [llength $loads] < 2 } {
    set xs {0 0}
    set ys {0 0}
  }
  set span [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([ord::microns_to_dbu 1.0]) }]

  # A net within 30 um takes wider drivers first. Where none mends it (a
  # 52-load select net of the egress snoop queue under a BUFx10 in run S19e),
  # its farther loads go behind a buffer as on a long net.
  set split [expr { $span > 30.0 }]
  if { !$split } {
    foreach wider [eco_wider_masters [$inst getMaster]] {
      if { ![eco_net_violates $net_name] } {
        break
      }
      replace_cell $cell $wider
    }
    if { [eco_net_violates $net_name] } {
      replace_cell $cell $master
      utl::info FLW 940 "ECO repair: no wider driver than $master mends $net_name; its farther loads go behind a buffer."
      set split 1
    }
  }

  if { $split } {
    # The farther half of the loads by distance from the driver, behind a buffer
    lassign [$inst getLocation] driver_x driver_y
    set ranked [lsort -real -index 3 [lmap load $loads {
      lassign $load iterm x y
      list $iterm $x $y [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    }]]
    set far [lrange $ranked [expr { [llength $ranked] / 2 }] end]
    set centre_x [expr { round([tcl::mathfunc::double [expr [join [lmap load $far { lindex $load 1 }] +]]] / [llength $far]) }]
    set centre_y [expr { round([tcl::mathfunc::double [expr [join [lmap load $far { lindex $load 2 }] +]]] / [llength $far]) }]
    # A single load is its own farther half: its buffer goes halfway along
    # the net as a repeater. At the load it took the whole wire on the
    # driver's side and mended nothing (u_egress1/snp_head[61] of run C16).
    if { [llength $loads] == 1 } {
      set centre_x [expr { ($centre_x + $driver_x) / 2 }]
      set centre_y [expr { ($centre_y + $driver_y) / 2 }]
    }
    set buffer_master BUFx6f_ASAP7_75t_SL
    if { [string match BUF* $master] } {
      set buffer_master $master
    }
    # insert_buffer puts the net's hierarchy in front of the name it is given,
    # so it gets the leaf name only. With the full name it was doubled
    # (u_lookup/u_lookup/place9325_far20275), and OpenROAD then found neither
    # the buffer nor its net in the final SPEF (STA-1648, STA-1650, run S12e4).
    set copy_name [lindex [split [$inst getName] /] end]_far
    set far_pins [lmap load $far { lindex $load 0 }]
    insert_buffer -net $net_name -load_pins $far_pins -buffer_cell $buffer_master \
      -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
      -buffer_name $copy_name -net_name ${copy_name}_net
    set far_net [get_nets -of_objects [lindex $far_pins 0]]
    set copy [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $far_net -filter "direction==output"]]]
    if { [[$copy getMaster] getName] != $buffer_master } {
      utl::error FLW 983 "ECO repair: no buffer was inserted on $net_name."
    }
    lappend split_nets $db_net
    lappend resized $copy
    utl::info FLW 982 [format "ECO repair: %s drives the %d farthest of %d loads, spread over %.1f um, through %s." \
      [$inst getName] [llength $far] [llength $loads] $span [$copy getName]]
    continue
  }

  if { [[$inst getMaster] getName] == $master } {
    continue
  }
  lappend resized $inst
  dict set eco_originals $inst [list $master {*}[$inst getLocation]]
  utl::info FLW 991 "ECO repair: [$inst getName] from $master to [[$inst getMaster] getName] on $net_name."
}
set left [sta::max_slew_violation_count]
set_max_transition 320 [current_design]
set hold_after [worst_slack -min]
utl::info FLW 992 [format "ECO repair: %d pins within 5%% of the slew limit left; hold WNS %.1f ps before, %.1f ps after." \
  $left $hold_before $hold_after]
if { $hold_after < 0 && $hold_after < $hold_before } {
  utl::error FLW 993 "ECO repair: the sizing breaks hold."
}

# ---------------------------------------------------------------- hold
# Detailed routing lengthens some clock branches against the global route's
# estimate, so shift paths between leaves that global routing left 25 ps
# above zero read a few ps below it once extracted (S11: -20.4 ps on 213,
# S13: -5.6 ps on 34). A delay buffer goes in front of each such pin, up to
# four in a row, while the pin keeps 40 ps of setup slack.
# Each buffer takes the slowest of the delay cells below that leaves the pin
# 40 ps of setup slack, or the next faster one where that still meets the
# hold margin, since every buffer is a cell to legalize and two nets to
# route: with BUFx2 alone, C16's first ECO put 155 buffers on 66 endpoints.
set hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set hold_added 0
set hold_buffers {}
set hold_skipped {}
set hold_masters [dict create]
foreach name $hold_pins {
  # An output port's hold is the top's budget, not a cell's to mend
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    lappend hold_skipped $name
    continue
  }
  for { set step 0 } { $step < 4 } { incr step } {
    if { [get_property $pin slack_min] >= $hold_margin } {
      break
    }
    if { [get_property $pin slack_max] < 40 } {
      lappend hold_skipped $name
      break
    }
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$load_inst findITerm [lindex [split $name /] end]] getAvgXY] found x y
    set buffer_name eco_hold_$hold_added
    set hold_cell [lindex $hold_cells end]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -buffer_cell $hold_cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set buffer_cell [get_cells -of_objects $driver]
    set buffer [sta::sta_to_db_inst $buffer_cell]
    if { [[$buffer getMaster] getName] != $hold_cell } {
      utl::error FLW 915 "ECO repair: no hold buffer was inserted in front of $name."
    }
    # The slowest cell whose setup slack stays at 40 ps; slower than the
    # hold margin needs only where a faster one falls short of it.
    foreach cell $hold_cells {
      replace_cell $buffer_cell $cell
      if { [get_property $pin slack_max] < 40 } {
        continue
      }
      set next [lindex $hold_cells [expr { [lsearch -exact $hold_cells $cell] + 1 }]]
      if { $next != "" && [get_property $pin slack_min] > $hold_margin + 20 } {
        replace_cell $buffer_cell $next
        if { [get_property $pin slack_min] >= $hold_margin && [get_property $pin slack_max] >= 40 } {
          continue
        }
        replace_cell $buffer_cell $cell
      }
      break
    }
    dict incr hold_masters [[$buffer getMaster] getName]
    lappend hold_buffers $buffer
    incr hold_added
  }
}
utl::info FLW 1024 "ECO repair: hold buffers by cell: [join [lmap {cell count} $hold_masters { list $cell $count }] {, }]."
set hold_left [sta::endpoint_violation_count min]
utl::info FLW 916 [format "ECO repair: %d hold buffers on %d endpoints, %d ports or endpoints kept for setup; hold WNS %.1f ps, %d endpoints below zero." \
  $hold_added [llength $hold_pins] [llength [lsort -unique $hold_skipped]] [worst_slack -min] $hold_left]

# ---------------------------------------------------------------- legalize
# Every cell that the sizing did not touch is held in place. A resized cell
# that legalization moves more than 1 um takes its own master and place
# back: in C9's first ECO attempt a mesh port buffer went from BUFx3 to
# BUFx24, found room only far from its place among held cells, and the
# router then ended with 530 markers around the wires it left behind. The
# names of the cells kept are returned.
proc eco_legalize { moved } {
  global eco_originals
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved $inst] < 0 } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set reverted {}
  foreach inst $moved {
    if { ![dict exists $eco_originals $inst] } {
      continue
    }
    lassign [dict get $eco_originals $inst] master x y
    lassign [$inst getLocation] new_x new_y
    if { abs($new_x - $x) + abs($new_y - $y) > [ord::microns_to_dbu 1.0] } {
      utl::warn FLW 1003 [format "ECO repair: %s as %s moved %.1f um in legalization and goes back to %s." \
        [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]] $master]
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend reverted $inst
    }
  }
  if { [llength $reverted] } {
    # The others settle again beside the cells put back.
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  return [lmap inst $moved { expr { [lsearch -exact $reverted $inst] < 0 ? $inst : [continue] } }]
}
remove_fillers
set kept [eco_legalize [concat $resized $hold_buffers]]
set resized [lmap inst $resized { expr { [lsearch -exact $kept $inst] >= 0 ? $inst : [continue] } }]

# ---------------------------------------------------------------- routing
# The nets of each resized cell, and of the cells within 1 um of it, lose
# their wires: a wider cell can cover a neighbour's only pin access point
# (DRT-1231, run S10).
# With ECO_NEIGHBOUR_MAX_PINS set, a neighbour's net of more pins keeps its
# wires: C9's repair routed a scan-enable net again because one of its flops
# stood beside a resized buffer, and the router then found another of its
# pins, far from any change, without access (DRT-1231, three attempts). The
# cell's own nets are always routed again.
proc eco_neighbour_nets { insts } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set touched [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if { [[$other getMaster] isBlock] } {
        continue
      }
      if { [$near xMax] + $reach >= [$box xMin] && [$near xMin] - $reach <= [$box xMax] &&
           [$near yMax] + $reach >= [$box yMin] && [$near yMin] - $reach <= [$box yMax] } {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net isSpecial] || [eco_kept $net] } {
            continue
          }
          if { $other != $inst && [info exists ::env(ECO_NEIGHBOUR_MAX_PINS)]
               && [llength [$net getITerms]] > $::env(ECO_NEIGHBOUR_MAX_PINS) } {
            continue
          }
          dict set touched [$net getName] $net
        }
      }
    }
  }
  return $touched
}
set touched [eco_neighbour_nets $resized]
foreach net $split_nets {
  dict set touched [$net getName] $net
}

# The route stage's own markers stay where they are: routing their nets
# again never cleared them. In run C8 the cluster's 3 markers at the sensor
# keep-out became 6, in C12e the one marker stayed, and in C14 the 4
# markers' nets stopped the router three times on DRT-1231 at an untouched
# scan-enable pin, and the whole block routed again ended on 250 markers,
# where the stage's Vt swaps alone met setup, hold and slew at sign-off.
# Such markers are fixed where they arise, in the floorplan or routing
# stage.
# A hold buffer stands in a gap of the filler, so only its own two nets are
# routed again. With the nets of its neighbours as well (1,914 nets for 68
# buffers), global routing stopped with GRT-0228 (run S14).
foreach inst $hold_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}

# Routes the nets of the dict given again: global routing, detailed routing
# with a retry where a pin lost its access (DRT-1231), and a second pass over
# the nets of markers where there are more than the route stage left.
# Nets routed again get the default rule. With 72 nm of clearance on M4 to
# M6 for each of them (against the 8 spacing markers beside wide clock wires
# of run S12e4), the router stopped three times on DRT-1231 and ended with
# 878 markers (run S14); without it, the same repair routed clean. Only the
# nets that come too close to a wide clock wire get that clearance, after
# this (eco_near_wide).
# The router reads the wires of a net with a non-default rule from this
# database at the default width, and so routes other nets beside a wide
# clock wire at the default spacing: S16e's ECO left 9 spacing markers 24 nm
# from the slice's clock trunks, where the spacing table asks 72 nm, and
# routing them again with a 72 nm rule of their own, or with an obstruction
# over the band, left them where they were. Sign-off reads the routed wires
# through a DEF in which each wide segment also stands as a rectangle, and
# there the router's own check finds those 9 markers; a copy of S16e read
# back that way, with the 5 nets routed again, passed sign-off's routing
# check. So before each routing round every routed net's wires are written
# to a DEF (routing and rule only) and read back with a rectangle over each
# wide segment of a net with a rule, and after the round read back once more
# without those rectangles, which would otherwise count twice in extraction.

# One routed statement's segments, with a rectangle added over each wide
# path segment ($mode add) or such rectangles dropped ($mode drop).
proc eco_wide_rects { routing mode } {
  set segments {}
  regsub {^ROUTED\s+} $routing {} routing
  foreach segment [split [string map [list " NEW " "\x01"] $routing] "\x01"] {
    set segment [string trim $segment]
    if { $mode == "drop" && [regexp {^[A-Za-z0-9]+ \( -?[0-9]+ -?[0-9]+ \) RECT \( [-0-9 ]+ \)$} $segment] } {
      continue
    }
    lappend segments $segment
    if { $mode != "add" || ![regexp {^([A-Za-z0-9]+) (\(.*\))$} $segment -> layer points] } {
      continue
    }
    set coords [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)} $points]
    if { [string map {( "" ) "" " " "" * "" - "" 0 "" 1 "" 2 "" 3 "" 4 "" 5 "" 6 "" 7 "" 8 "" 9 ""} $points] != "" } {
      continue
    }
    set x {}
    set y {}
    set xs {}
    set ys {}
    set ext {}
    foreach {all px py pe} $coords {
      if { $px != "*" } { set x $px }
      if { $py != "*" } { set y $py }
      lappend xs $x
      lappend ys $y
      if { $pe != "" } { set ext $pe }
    }
    if { $ext == "" || [llength $xs] < 2 } {
      continue
    }
    for { set i 1 } { $i < [llength $xs] } { incr i } {
      set x0 [lindex $xs [expr { $i - 1 }]]
      set y0 [lindex $ys [expr { $i - 1 }]]
      set x1 [lindex $xs $i]
      set y1 [lindex $ys $i]
      lappend segments [format "%s ( %d %d ) RECT ( %d %d %d %d )" $layer $x0 $y0 \
        [expr { min($x0, $x1) - $x0 - $ext }] [expr { min($y0, $y1) - $y0 - $ext }] \
        [expr { max($x0, $x1) - $x0 + $ext }] [expr { max($y0, $y1) - $y0 + $ext }]]
    }
  }
  return "ROUTED [join $segments { NEW }]"
}

# With a DEF given, the wires are those of that DEF (written by the routing
# session, eco_droute.tcl), in mode keep as they stand; the count of routed
# nets is then that DEF's.
proc eco_reload_wires { mode {source ""} } {
  set block [ord::get_db_block]
  set full $::env(RESULTS_DIR)/6_eco_wires_full.def
  set nets_def $::env(RESULTS_DIR)/6_eco_wires.def
  if { $source == "" } {
    write_def $full
  } else {
    set full $source
  }
  set in [open $full r]
  set out [open $nets_def w]
  set section header
  set statement {}
  set lines {}
  set written 0
  set rects 0
  while { [gets $in line] >= 0 } {
    if { $section == "header" } {
      if { [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line] } {
        puts $out $line
      } elseif { [regexp {^NETS ([0-9]+) ;} $line] } {
        set section nets
      }
      continue
    }
    if { $section != "nets" } {
      continue
    }
    if { [string match "END NETS*" $line] } {
      set section done
      continue
    }
    append statement " " [string trim $line]
    if { ![string match "*;" [string trim $line]] } {
      continue
    }
    # One net: its name and connections, then attributes that each start
    # with a lone '+'. Only the rule and the routing are kept.
    set parts [split [string map [list " + " "\x01"] [string trimright [string trim $statement] ";"]] "\x01"]
    set statement {}
    regexp {^-\s+(\S+)} [string trim [lindex $parts 0]] -> name
    set rule 0
    foreach part [lrange $parts 1 end] {
      if { [regexp {^NONDEFAULTRULE\s} [string trim $part]] } {
        set rule 1
      }
    }
    set kept {}
    set wired 0
    foreach part [lrange $parts 1 end] {
      set part [string trim $part]
      if { [regexp {^ROUTED\s} $part] } {
        set wired 1
        if { $rule && $mode != "keep" } {
          set before [regexp -all { RECT } $part]
          set part [eco_wide_rects $part $mode]
          incr rects [expr { abs([regexp -all { RECT } $part] - $before) }]
        }
        lappend kept "+ $part"
      } elseif { [regexp {^(FIXED|COVER)\s} $part] } {
        set wired 1
        lappend kept "+ $part"
      } elseif { [regexp {^NONDEFAULTRULE\s} $part] } {
        lappend kept "+ $part"
      }
    }
    if { !$wired } {
      continue
    }
    lappend lines "- $name [join $kept { }] ;"
    incr written
  }
  close $in
  if { $section != "done" } {
    close $out
    utl::error FLW 1013 "ECO repair: no complete NETS section in $full."
  }
  puts $out "NETS $written ;"
  foreach line $lines {
    puts $out $line
  }
  puts $out "END NETS"
  puts $out "END DESIGN"
  close $out

  set routed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr routed
    }
  }
  if { $source != "" } {
    set routed $written
  } elseif { $routed != $written } {
    utl::error FLW 1014 "ECO repair: $written of $routed routed nets written to $nets_def."
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net isDoNotTouch] } {
      lappend held $net
      $net setDoNotTouch 0
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -floorplan_initialize $nets_def
  set read 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr read
    }
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  if { $read != $routed } {
    utl::error FLW 1015 "ECO repair: $read of $routed routed nets read back from $nets_def."
  }
  file delete $full $nets_def
  set done [dict get {add added drop dropped keep kept} $mode]
  utl::info FLW 1016 "ECO repair: the wires of $routed routed nets read back through a DEF, $rects rectangles over wide segments $done."
}

# One detailed routing call in a session of its own (eco_droute.tcl); its
# wires then replace this session's. A failure returns an error with the
# session's messages, which name the pins of DRT-1231.
set eco_route_calls 0
proc eco_detailed_route { drc_file } {
  global eco_script_dir eco_route_calls
  incr eco_route_calls
  set stem 6_eco_droute_$eco_route_calls
  write_db $::env(RESULTS_DIR)/$stem.odb
  set ::env(ECO_ROUTE_ODB) $::env(RESULTS_DIR)/$stem.odb
  set ::env(ECO_ROUTE_DRC) $drc_file
  set ::env(ECO_ROUTE_DEF) $::env(RESULTS_DIR)/$stem.def
  file delete -force $::env(ECO_ROUTE_DEF)
  set log $::env(LOG_DIR)/$stem.log
  set failed [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                        $eco_script_dir/eco_droute.tcl > $log 2>@1 } message]
  file delete $::env(RESULTS_DIR)/$stem.odb
  if { $failed || ![file exists $::env(ECO_ROUTE_DEF)] } {
    set in [open $log]
    set text [read $in]
    close $in
    error "routing session $stem failed ($log): [join [regexp -all -inline {\[ERROR [^\n]*} $text] {; }]"
  }
  eco_reload_wires keep $::env(ECO_ROUTE_DEF)
  file delete $::env(ECO_ROUTE_DEF)
}

proc eco_route { touched round } {
  global base_markers eco_originals
  set block [ord::get_db_block]
  set db [ord::get_db]
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 944 "ECO repair: routing round $round, [dict size $touched] nets to route again."
  eco_reload_wires add

  if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) != "" } {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set core_masters {}
  if { [info exists ::env(ECO_ROUTE_CORE_MASTERS)] } {
    foreach name $::env(ECO_ROUTE_CORE_MASTERS) {
      set master [$db findMaster $name]
      if { $master == "NULL" } {
        utl::error FLW 918 "ECO repair: no master $name to route over."
      }
      $master setType CORE
      lappend core_masters $master
    }
  }
  global_route -congestion_iterations 30
  foreach master $core_masters {
    $master setType BLOCK
  }

  # The router can stop on a pin of an untouched net whose every access point
  # a kept wire now covers (DRT-1231, run S12e). That net loses its wires too,
  # and the routing starts again. The pins are read from this session's log.
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set drc_file $::env(REPORTS_DIR)/6_eco_repair_drc.rpt
  set seen [dict create]
  set whole 0
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { eco_detailed_route $drc_file } message] } {
      break
    }
    if { $whole || ![string match "*DRT-1231*" $message] } {
      utl::error FLW 996 "ECO repair: detailed routing failed in attempt $attempt: $message"
    }
    # After three attempts every net loses its wires and the router routes
    # the whole block from this round's global routes, as the route stage
    # did. C9's repair found the same SE pin without access in seven
    # incremental attempts whatever was routed, and with that pin's
    # scan-enable net freed left 97 markers in the crowded corner around it.
    if { $attempt >= 3 } {
      set freed 0
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
      utl::warn FLW 1009 "ECO repair: attempt $attempt stopped on DRT-1231 again; all $freed routed nets lose their wires and the block is routed whole."
      set whole 1
      continue
    }
    set freed 0
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $message] {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if { $inst == "NULL" } {
        utl::error FLW 997 "ECO repair: pin $pin_name of DRT-1231 not found."
      }
      # A resized cell within 1 um of the pin can cover its access: it
      # takes its own master and place back, and its nets are routed again
      # (C9: a mesh port buffer made BUFx24 beside an SE pin, which the
      # router found without access three times).
      set box [$inst getBBox]
      set reach [ord::microns_to_dbu 1.0]
      dict for {other original} $eco_originals {
        set near [$other getBBox]
        if { [$near xMax] + $reach < [$box xMin] || [$near xMin] - $reach > [$box xMax] ||
             [$near yMax] + $reach < [$box yMin] || [$near yMin] - $reach > [$box yMax] } {
          continue
        }
        lassign $original master x y
        if { [[$other getMaster] getName] == $master } {
          continue
        }
        utl::warn FLW 1006 "ECO repair: [$other getName] goes back from [[$other getMaster] getName] to $master, beside the pin $pin_name without access."
        $other swapMaster [$db findMaster $master]
        $other setLocation $x $y
        foreach iterm [$other getITerms] {
          set other_net [$iterm getNet]
          if { $other_net != "NULL" && ![$other_net isSpecial] && [$other_net getWire] != "NULL" } {
            odb::dbWire_destroy [$other_net getWire]
            incr freed
          }
        }
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      if { $net == "NULL" } {
        continue
      }
      # A small net, or a large one whose pin comes again after its
      # neighbours were freed (C9: with a single net to route, the router
      # stopped at the same SE pin twice), loses its wires.
      if { [llength [$net getITerms]] <= 20 || [dict exists $seen $pin_name] } {
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
        continue
      }
      dict set seen $pin_name 1
      # A large net, such as the scan enable of C9 with thousands of pins,
      # keeps its wires (routed again, it left 530 markers); the nets of the
      # cells around the pin, whose wires cover its access, lose theirs.
      dict for {name near} [eco_neighbour_nets [list $inst]] {
        if { [llength [$near getITerms]] <= 20 && [$near getWire] != "NULL" } {
          odb::dbWire_destroy [$near getWire]
          incr freed
        }
      }
    }
    if { !$freed } {
      utl::error FLW 998 "ECO repair: DRT-1231 named no net that still had wires."
    }
    utl::info FLW 999 "ECO repair: attempt $attempt stopped on DRT-1231, $freed more nets lose their wires."
  }
  # The router ends after its last iteration whatever is left. Where that is
  # more than the route stage left, the nets of the markers lose their wires
  # and are routed once more, twice at most, and the stage stops if it is
  # still more. Routing them again when there were no more than before turned
  # the cluster's 3 markers at the sensor keep-out into 6 (run C8).
  for { set pass 1 } { 1 } { incr pass } {
    set in [open $drc_file]
    set text [read $in]
    close $in
    set markers [regexp -all {violation type:} $text]
    if { $markers <= $base_markers } {
      if { $markers } {
        utl::warn FLW 946 "ECO repair: detailed routing left $markers markers, no more than the route stage's $base_markers ([file tail $drc_file])."
      }
      break
    }
    # Two passes over the markers' nets did not clear them: every net loses
    # its wires and the block is routed whole from this round's global
    # routes, once. A second clean build of the slice (S17d, whose routed
    # base differs from S17's in repair's net names) left 53 markers in the
    # crowded corner around a new load-splitting buffer, unchanged over both
    # passes.
    if { $pass > 2 } {
      if { $whole } {
        utl::error FLW 930 "ECO repair: detailed routing left $markers markers, the route stage $base_markers ([file tail $drc_file])."
      }
      set freed 0
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
      utl::warn FLW 1020 "ECO repair: $markers markers left after two passes over their nets (the route stage $base_markers); all $freed routed nets lose their wires and the block is routed whole."
      set whole 1
      eco_detailed_route $drc_file
      continue
    }
    set freed 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if { $net != "NULL" && ![$net isSpecial] && ![eco_kept $net] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    if { !$freed } {
      utl::error FLW 930 "ECO repair: detailed routing left $markers markers on nets that cannot be routed again ([file tail $drc_file])."
    }
    utl::info FLW 941 "ECO repair: $markers markers left, $freed of their nets routed once more."
    eco_detailed_route $drc_file
  }
  eco_reload_wires drop
}

# The routed database's parasitics, extracted as the final report does, for
# every corner. The extraction runs in a child session on a copy of the
# database (flow/lib/eco_extract.tcl): in this session it would reorder the
# wires that the stage then writes.
set eco_script_dir [file dirname [file normalize [info script]]]
proc eco_extract { } {
  global eco_script_dir
  set stem 6_eco_extract
  write_db $::env(RESULTS_DIR)/$stem.odb
  set ::env(ECO_EXTRACT_ODB) $stem.odb
  set ::env(ECO_EXTRACT_SDC) 6_1_fill.sdc
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  file delete -force $::env(ECO_EXTRACT_SPEF)
  set log $::env(LOG_DIR)/$stem.log
  if { [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                  $eco_script_dir/eco_extract.tcl > $log 2>@1 } message] } {
    utl::error FLW 1004 "ECO repair: the extraction session failed ($log): [string range $message 0 200]"
  }
  if { ![file exists $::env(ECO_EXTRACT_SPEF)] || [file size $::env(ECO_EXTRACT_SPEF)] == 0 } {
    utl::error FLW 1005 "ECO repair: the extraction session wrote no $::env(ECO_EXTRACT_SPEF) ($log)."
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
  }
  file delete $::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.odb
}

utl::info FLW 994 "ECO repair: [llength $resized] cells resized or added, [llength $hold_buffers] hold buffers."
eco_route $touched 1
set routed $touched

# ---------------------------------------------------------------- slew, routed
# The sizing above reads the base's extraction, which has no wires for the
# nets that a split makes: S14e's split of a 57-pin net read 0 pins over the
# margin there and 16 over the limit, up to 332.7 ps, once extracted. The
# routed result is extracted, and the drivers of nets still within 5% of the
# limit take wider cells, their nets and those of their neighbours routed once
# more.
eco_extract
set_max_transition 304 [current_design]
set late_nets [eco_slew_nets]
set resized_late {}
foreach net_name $late_nets {
  set db_net [$block findNet $net_name]
  if { $db_net == "NULL" } {
    set db_net [$block findNet [string map {\\ {}} $net_name]]
  }
  if { $db_net == "NULL" || [eco_kept $db_net] } {
    utl::warn FLW 917 "ECO repair: $net_name is held from repair and keeps its slew."
    continue
  }
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  if { [llength $driver] != 1 } {
    utl::warn FLW 929 "ECO repair: $net_name has no single driving cell pin and keeps its slew."
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  foreach wider [eco_wider_masters [$inst getMaster]] {
    if { ![eco_net_violates $net_name] } {
      break
    }
    replace_cell $cell $wider
  }
  if { [eco_net_violates $net_name] } {
    replace_cell $cell $master
    utl::warn FLW 940 "ECO repair: no wider driver than $master mends $net_name, which keeps its slew."
    continue
  }
  lappend resized_late $inst
  dict set eco_originals $inst [list $master {*}[$inst getLocation]]
  utl::info FLW 991 "ECO repair: [$inst getName] from $master to [[$inst getMaster] getName] on $net_name, routed."
}
if { [llength $resized_late] } {
  set resized_late [eco_legalize $resized_late]
  # Only the resized cells' own nets: with those of their neighbours too, a
  # 56-pin select net beside one of them came back 80 ps slower and the
  # block missed setup by 6.4 ps (first trial of this round on S14). A pin
  # that the wider cell covers stops the router (DRT-1231), and its net is
  # then routed as well.
  set again [dict create]
  foreach inst $resized_late {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && ![eco_kept $net] } {
        dict set again [$net getName] $net
      }
    }
  }
  eco_route $again 2
  set routed [dict merge $routed $again]
  eco_extract
}
set left [sta::max_slew_violation_count]
set_max_transition 320 [current_design]
utl::info FLW 1001 [format "ECO repair: %d nets within 5%% of the slew limit once routed and extracted, %d resized; %d pins within 5%% left; %d pins over the limit." \
  [llength $late_nets] [llength $resized_late] $left [sta::max_slew_violation_count]]

# ---------------------------------------------------------------- wide clock wires
# The router's ECO pass spaces new wires from the kept wide clock wires by
# the default 24 nm, where wide metal needs 72 nm (S14e: 4 spacing markers on
# M4 and M5 against clock_trunk_6 and clock_trunk_7 at sign-off, none in the
# router's own report). Each routed net with a wire closer than the rule's
# spacing to a wire of a net with a non-default rule, on a layer where that
# rule sets a spacing, is routed once more with that clearance.
# With vias set, a via's metal on each routing layer counts too: sign-off of
# S16e found 9 spacing markers beside wide clock wires where the stage's own
# count, which read wire segments only, found 2; the others lay at the M4
# pads of vias (u_ingress/u_in0/net18299 at 24.993 13.284 um).
proc eco_wire_rects { net {vias 0} } {
  set rects {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $rects
  }
  set it [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $it begin $wire
  while { [$it getNextPath $path] } {
    while { [$it getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        if { !$vias } {
          continue
        }
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        if { $via == "NULL" } {
          continue
        }
        set boxes [$via getBoxes]
        set vx0 {}
        set vy0 {}
        foreach box $boxes {
          set vx0 [expr { $vx0 eq {} ? [$box xMin] : min($vx0, [$box xMin]) }]
          set vy0 [expr { $vy0 eq {} ? [$box yMin] : min($vy0, [$box yMin]) }]
        }
        set ox [expr { [$shape xMin] - $vx0 }]
        set oy [expr { [$shape yMin] - $vy0 }]
        foreach box $boxes {
          set layer [$box getTechLayer]
          if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
            continue
          }
          lappend rects [list [$layer getName] [expr { [$box xMin] + $ox }] [expr { [$box yMin] + $oy }] \
            [expr { [$box xMax] + $ox }] [expr { [$box yMax] + $oy }]]
        }
        continue
      }
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

proc eco_near_wide { routed } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  # Wide wires by layer, with the spacing their rule asks for, in buckets of
  # 5 um
  set step [ord::microns_to_dbu 5.0]
  set wide [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" } {
      continue
    }
    foreach rect [eco_wire_rects $net] {
      set layer [lindex $rect 0]
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      if { $layer_rule == "NULL" || [$layer_rule getSpacing] <= 0 } {
        continue
      }
      # Only wide metal needs the larger spacing (the M4 to M6 spacing
      # tables: 72 nm beside any wire wider than 25 nm).
      lassign $rect name x0 y0 x1 y1
      if { min($x1 - $x0, $y1 - $y0) < [ord::microns_to_dbu 0.025] } {
        continue
      }
      set spacing [$layer_rule getSpacing]
      set entry [list [$net getName] $spacing $x0 $y0 $x1 $y1]
      for { set bx [expr { ($x0 - $spacing) / $step }] } { $bx <= ($x1 + $spacing) / $step } { incr bx } {
        for { set by [expr { ($y0 - $spacing) / $step }] } { $by <= ($y1 + $spacing) / $step } { incr by } {
          dict lappend wide "$layer $bx $by" $entry
        }
      }
    }
  }
  set close [dict create]
  dict for {name net} $routed {
    if { [$net getNonDefaultRule] != "NULL" } {
      continue
    }
    foreach rect [eco_wire_rects $net 1] {
      lassign $rect layer x0 y0 x1 y1
      set candidates {}
      for { set bx [expr { $x0 / $step }] } { $bx <= $x1 / $step } { incr bx } {
        for { set by [expr { $y0 / $step }] } { $by <= $y1 / $step } { incr by } {
          if { [dict exists $wide "$layer $bx $by"] } {
            lappend candidates {*}[dict get $wide "$layer $bx $by"]
          }
        }
      }
      foreach other $candidates {
        lassign $other wide_name spacing wx0 wy0 wx1 wy1
        set dx [expr { max($wx0 - $x1, $x0 - $wx1, 0) }]
        set dy [expr { max($wy0 - $y1, $y0 - $wy1, 0) }]
        set gap [expr { $dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy) }]
        if { $gap < $spacing && $gap > 0 } {
          dict set close $name [list $net $layer $wide_name $gap $spacing \
            [format "%.3f %.3f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]] \
            [list $wx0 $wy0 $wx1 $wy1] [list $x0 $y0 $x1 $y1]]
          break
        }
      }
      if { [dict exists $close $name] } {
        break
      }
    }
  }
  return $close
}

# Every signal net without a rule of its own is checked, not only the ones
# this stage routed: sign-off of S16e and S15e2 found u_lookup/net9145 24 nm
# from clock_trunk_7 on M5, a wire that the route stage had left there and
# whose router reads it as clean.
proc eco_signal_nets { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL"
         || [$net getNonDefaultRule] != "NULL" } {
      continue
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

set tech [ord::get_db_tech]
set close [eco_near_wide [eco_signal_nets]]
dict for {name entry} $close {
  lassign $entry net layer wide_name gap spacing at
  utl::info FLW 951 [format "ECO repair: %s lies %.0f of %d database units from %s on %s at %s um." \
    $name $gap $spacing $wide_name $layer $at]
}
if { [dict size $close] } {
  create_ndr -name eco_clearance -spacing {M4 0.072 M5 0.072 M6 0.072}
  set cleared [dict create]
  dict for {name entry} $close {
    assign_ndr -ndr eco_clearance -net $name
    dict set cleared $name [lindex $entry 0]
  }
  eco_route $cleared 3
  dict for {name net} $cleared {
    $net setNonDefaultRule NULL
  }
  # The router kept the clearance by its own count, yet in S14e's repair
  # 3 of 5 nets came back on the track next to the wide wire, where their
  # pins' vias lead. Each gets a routing obstruction on that layer over the
  # band between the wide wire and its spacing, as long as the victim's wire
  # beside it, and is routed once more; the obstructions then go.
  set still [eco_near_wide $cleared]
  if { [dict size $still] } {
    set bands {}
    set again [dict create]
    dict for {name entry} $still {
      lassign $entry net layer wide_name gap spacing at wide_rect victim_rect
      lassign $wide_rect wx0 wy0 wx1 wy1
      lassign $victim_rect vx0 vy0 vx1 vy1
      if { $vy1 <= $wy0 || $vy0 >= $wy1 } {
        # Above or below the wide wire
        set bx0 [expr { max($wx0, $vx0) - $spacing }]
        set bx1 [expr { min($wx1, $vx1) + $spacing }]
        if { $vy1 <= $wy0 } {
          set by0 [expr { $wy0 - $spacing }]
          set by1 [expr { $wy0 - 1 }]
        } else {
          set by0 [expr { $wy1 + 1 }]
          set by1 [expr { $wy1 + $spacing }]
        }
      } else {
        # Beside it
        set by0 [expr { max($wy0, $vy0) - $spacing }]
        set by1 [expr { min($wy1, $vy1) + $spacing }]
        if { $vx1 <= $wx0 } {
          set bx0 [expr { $wx0 - $spacing }]
          set bx1 [expr { $wx0 - 1 }]
        } else {
          set bx0 [expr { $wx1 + 1 }]
          set bx1 [expr { $wx1 + $spacing }]
        }
      }
      # A band over another shape of the wide net would read as a short.
      set clear 1
      foreach rect [eco_wire_rects [$block findNet $wide_name]] {
        lassign $rect other_layer ox0 oy0 ox1 oy1
        if { $other_layer == $layer && $ox1 > $bx0 && $ox0 < $bx1 && $oy1 > $by0 && $oy0 < $by1 } {
          set clear 0
        }
      }
      if { !$clear } {
        utl::warn FLW 952 [format "ECO repair: %s lies %.0f of %d database units from %s on %s at %s um; no band fits there." \
          $name $gap $spacing $wide_name $layer $at]
        continue
      }
      lappend bands [odb::dbObstruction_create $block [$tech findLayer $layer] $bx0 $by0 $bx1 $by1]
      dict set again $name $net
    }
    if { [dict size $again] } {
      eco_route $again 4
      foreach band $bands {
        odb::dbObstruction_destroy $band
      }
      utl::info FLW 1002 "ECO repair: [dict size $again] nets routed once more beside [llength $bands] obstructions along wide clock wires."
    }
    dict for {name entry} [eco_near_wide $again] {
      lassign $entry net layer wide_name gap spacing at
      utl::warn FLW 952 [format "ECO repair: %s still lies %.0f of %d database units from %s on %s at %s um." \
        $name $gap $spacing $wide_name $layer $at]
    }
  }
  eco_extract
  utl::info FLW 950 [format "ECO repair: %d nets routed again with clearance from wide clock wires; %d pins over the slew limit." \
    [dict size $cleared] [sta::max_slew_violation_count]]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every connected signal net must have its wires again.
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
       [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 995 "ECO repair: $unrouted signal nets have no wires."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
