# ============================================================================
# abstract.tcl: abstract LEF and one corner's timing view
# ============================================================================

# One corner is loaded a session. With several, every view got the slow
# clock-to-output, which hides hold misses at the level above.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# An earlier stage (ABSTRACT_ODB) lets the top start before the slice is
# routed, with estimated parasitics.
set odb 6_final.odb
if { [info exists ::env(ABSTRACT_ODB)] } {
  set odb $::env(ABSTRACT_ODB)
}
read_db $::env(RESULTS_DIR)/$odb
source $::env(LAYER_PARASITICS_FILE)
if { $odb == "6_final.odb" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts an input's driving cell into every arc (25 ps on
# the clock port), so the project's SDC is read without it.
set ::env(SDC_NO_DRIVING_CELL) 1
set ::env(SDC_FREE_TEST_PINS) 0
set sdc $::env(FLOW_SDC)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$corner.lib

# write_timing_model leaves the SDC's timing derates out of every arc. The
# level above derates a view's delay arcs (clock to output, clock tree path)
# as cell delays, but not its setup and hold constraints, which it takes as
# they stand. Each input's constraint is therefore measured again here with
# the block's derates (late clock and early data for hold, early clock and
# late data for setup), without clock uncertainty, which the level above adds,
# and written over the model's figure. Without this the top read hold into
# the slices 14 ps better than flat timing (runs C8e and S14e).
set_clock_uncertainty 0 [all_clocks]
# The period reads in the SDC's units (ps); path times in seconds.
set period [get_property [get_clocks clk] period]
if { $period < 1e-6 } {
  set period [expr {$period * 1e12}]
}
proc abstract_constraint { port side edge } {
  set value ""
  set ::abstract_unchecked 0
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
    if { ![$end is_check] } {
      incr ::abstract_unchecked
      continue
    }
    set path [$end path]
    set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set figure [expr {$side eq "max" ? $::period - $required + $delay : $required - $delay}]
    set value [expr {$value eq "" ? $figure : max($value, $figure)}]
  }
  return $value
}
set lib_file $::env(RESULTS_DIR)/${design}_$corner.lib
set in [open $lib_file]
set lines [split [read $in] "\n"]
close $in
set pin ""
set type ""
set table ""
set replaced 0
set patched {}
foreach line $lines {
  if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] } {
    set type ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type] } {
  } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> edge] } {
    set table $edge
  } elseif { $table ne "" && $type in {setup_rising hold_rising}
             && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head old tail] } {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set figure [abstract_constraint [get_ports $pin] $side $table]
    if { $figure eq "" && $::abstract_unchecked } {
      # A port whose paths end at no timing check, only at a path delay
      # bound (the cluster's rst_n, set_max_delay to its synchronizers):
      # the model's figure stands for that bound and is kept.
      utl::warn FLW 1018 "$type $table constraint of $pin kept at the model's $old: its $::abstract_unchecked paths end at a path delay bound, not at a timing check."
      lappend patched $line
      set table ""
      continue
    }
    if { $figure eq "" } {
      utl::error FLW 947 "No $type path from $pin with a $table edge for the derated constraint."
    }
    set line [format "%s%.5f%s" $head $figure $tail]
    incr replaced
    set table ""
  }
  lappend patched $line
}
if { $replaced == 0 } {
  utl::error FLW 948 "No setup or hold constraint found in $lib_file."
}
set out [open $lib_file w]
puts -nonewline $out [join $patched "\n"]
close $out
utl::info FLW 949 "$replaced setup and hold constraints of $design at $corner rewritten with the block's derates."

# The sessions of the three corners run side by side; only the one with
# ABSTRACT_LEF=1 writes the abstract.
if { ![info exists ::env(ABSTRACT_LEF)] || !$::env(ABSTRACT_LEF) } {
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef

# The abstract's obstructions stop short of the outline where the block has no
# metal, which left strips of 1.08 um and 0.8 um along the slice's west and
# east edges open on M1 to M6, and the top routed port nets up them for
# 160 um (run C6). Each of M1 to M6 is obstructed over the whole outline.
set die [[ord::get_db_block] getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set lef_file $::env(RESULTS_DIR)/$design.lef
set in [open $lef_file]
set text [read $in]
close $in
set whole "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append whole "    LAYER $layer ;\n     RECT  $outline ;\n"
}
if { [regsub -line {^  OBS\n} $text $whole text] != 1 } {
  utl::error FLW 907 "The abstract of $design has no single OBS section."
}
set out [open $lef_file w]
puts -nonewline $out $text
close $out
