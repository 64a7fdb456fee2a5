# ============================================================================
# eco.tcl: timing and slew repair on the routed slice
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

# The resizer's swaps call the global router's callbacks, which crash (signal
# 11 in GlobalRouter::addDirtyNet) unless an incremental session is open.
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

global_route -start_incremental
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
global_route -end_incremental
report_figures 6_eco_vt

# ---------------------------------------------------------------------------
# Slew repair
# ---------------------------------------------------------------------------

# Buffers need placement and routing, so this part runs only when the
# extracted routing leaves pins over the slew or capacitance limits.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
utl::info FLW 960 "ECO: $slew_violations slew and $cap_violations capacitance violations after the swaps."
if { $slew_violations + $cap_violations > 0 } {
  # Cells that were placed before stay where they are. New and resized cells
  # are legalized around them.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # The resizer estimates the nets that it changes from their placement, since
  # the routed database carries no global routes to build them from (RSZ-0074).
  # The extracted parasitics are read again over that estimate for every other
  # net.
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
  }
  repair_design -slew_margin 10 -cap_margin 10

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
  # router connects it again from its new guides.
  set nets {}
  foreach inst $changed {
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
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  estimate_parasitics -global_routing
  report_figures 6_eco_after
}

# The final stage of this variant starts from the filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
