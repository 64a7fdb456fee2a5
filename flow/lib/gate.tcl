# ============================================================================
# gate.tcl: CI gate on a globally placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_ODB)

set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The project's own SDC is read, not the flow's copy, because write_sdc drops
# whatever matched nothing.
set ::clock_tree_built 0
sta::redirect_string_begin
set read_failed [catch { read_sdc $::env(FLOW_SDC) } read_error]
set messages [sta::redirect_string_end]
puts $messages
if { $read_failed } {
  lappend failures "SDC: $read_error"
}
foreach line [split $messages "\n"] {
  if { [regexp -nocase {not found|matched no|no .* match|unknown} $line] } {
    lappend failures "SDC: [string trim $line]"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [string trim [sta::redirect_string_end]]
if { $unconstrained != "" } {
  puts $unconstrained
  lappend failures "unconstrained: [lindex [split $unconstrained "\n"] 0]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr { max(1, [[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name: outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name: off the manufacturing grid"
  }
  if { [info exists ::env(MACRO_ORIENTATIONS)] && [$inst getOrient] ni $::env(MACRO_ORIENTATIONS) } {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr floating
      if { $floating <= 10 } {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
if { $floating > 10 } {
  lappend failures "supply: [expr { $floating - 10 }] more supply pins unconnected"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [llength [$net getBTerms]] == 0 } {
    lappend failures "supply: net [$net getName] has no pin"
  }
  # Cells are not legal yet, so only fixed ones (macros, taps) must reach it
  if { [catch { check_power_grid -net [$net getName] -floorplanning } error] } {
    lappend failures "supply: net [$net getName]: $error"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if { [llength $failures] } {
  foreach failure $failures {
    puts "GATE FAIL $failure"
  }
  exit 1
}
puts "GATE PASS [llength $macros] macros, constraints and supplies"
