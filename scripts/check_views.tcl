# ============================================================================
# check_views.tcl: a block's Liberty view against its routed database
# ============================================================================

set failures 0

# Each kind of figure prints its first 40 misses.
proc fail {text} {
  global failures printed
  incr failures
  set kind [lindex $text 0]
  if {[incr printed($kind)] <= 40} {
    puts "FAIL $text"
  }
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL setup: no file $path"
    exit 1
  }
  return $path
}

# Delays within 2 ps or 1%, capacitances within 0.05 fF or 1%, whichever is
# larger. Outputs are compared at the constraints' load.
set delay_ps 2.0
set cap_ff   0.05
set relative 0.01
set load_ff  10.0

set design [need DESIGN_NAME]
set corner [need VIEW_CORNER]
set view   [need_file [need VIEW_LIB]]
set odb    [need_file [need RESULTS_DIR]/6_final.odb]
set spef   [need_file $::env(RESULTS_DIR)/6_final.spef]
set sdc    [need_file [need FLOW_SDC]]
set rc     [need_file [need LAYER_PARASITICS_FILE]]
set libs   [need [string toupper $corner]_LIB_FILES]

# ============================================================================
# Liberty view
# ============================================================================

# The view is read line by line as write_timing_model lays it out: each pin's
# capacitance, and each arc's kind and tables.
proc read_view {path} {
  set channel [open $path r]
  set stack {}
  set pins  {}
  set pin   ""
  set arc   {}
  set table ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^"\)]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack $group
      if {$group eq "pin"} {
        set pin $argument
        dict set pins $pin capacitance ""
        dict set pins $pin arcs {}
      } elseif {$group eq "timing"} {
        set arc [dict create]
      } elseif {[lindex $stack end-1] eq "timing"} {
        set table $group
      }
      continue
    }
    if {$line eq "\}"} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && $pin ne ""} {
        dict with pins $pin {
          lappend arcs $arc
        }
      } elseif {$group eq "pin"} {
        set pin ""
      }
      set table ""
      continue
    }
    if {$pin eq ""} {
      continue
    }
    if {[lindex $stack end] eq "pin" && [regexp {^capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> value]} {
      dict set pins $pin capacitance $value
    } elseif {[lindex $stack end] eq "timing" && [regexp {^(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
      dict set arc $key [string trim $value]
    } elseif {$table ne "" && [regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> key value]} {
      dict set arc $table $key [lmap number [split $value ,] {string trim $number}]
    }
  }
  close $channel
  return $pins
}

# A table's value at one load, interpolated or extrapolated along its index
proc table_value {table load} {
  set values [dict get $table values]
  if {![dict exists $table index_1] || [llength $values] == 1} {
    return [lindex $values 0]
  }
  set index [dict get $table index_1]
  set at 0
  while {$at < [llength $index] - 2 && $load > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  lassign [lrange $index $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The view's largest figure of one timing type for a pin, or "" without one
proc view_figure {pins pin type tables load} {
  set found {}
  foreach arc [dict get $pins $pin arcs] {
    if {[dict exists $arc timing_type] && [dict get $arc timing_type] eq $type} {
      foreach table $tables {
        if {[dict exists $arc $table]} {
          lappend found [table_value [dict get $arc $table] $load]
        }
      }
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

set view_pins [read_view $view]
if {![dict exists $view_pins clk]} {
  puts "FAIL setup: $view has no pin clk"
  exit 1
}

# ============================================================================
# Routed database
# ============================================================================

# The session is set up as the one that writes the views (flow/lib/abstract.tcl).
foreach library $libs {
  read_liberty $library
}
read_db $odb
source $rc
read_spef $spef

set ::env(SDC_NO_DRIVING_CELL) 1
set ::env(SDC_FREE_TEST_PINS) 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_load $load_ff [all_outputs]


if {[[ord::get_db_block] getName] ne $design} {
  puts "FAIL setup: $odb holds [[ord::get_db_block] getName], not $design"
  exit 1
}
set period [get_property [get_clocks clk] period]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set checked [dict create capacitance 0 clock 0 setup 0 hold 0 output 0]
set worst   [dict create capacitance 0.0 clock 0.0 setup 0.0 hold 0.0 output 0.0]

# One figure: $kind, the pin, the database's and the view's values
proc compare {kind name measured expected absolute} {
  global relative checked worst
  if {$measured eq "" && $expected eq ""} {
    return
  }
  dict incr checked $kind
  if {$measured eq "" || $expected eq ""} {
    set has [expr {$measured eq "" ? "the view only" : "the database only"}]
    fail "$kind $name: an arc in $has"
    return
  }
  set error [expr {abs($measured - $expected)}]
  dict set worst $kind [expr {max([dict get $worst $kind], $error)}]
  if {$error > max($absolute, $relative * abs($expected))} {
    fail [format "%s %s: view %.3f, database %.3f" $kind $name $expected $measured]
  }
}

set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {![dict exists $view_pins $name]} {
    fail "pin $name: not in the view"
    continue
  }
  lappend ports $port
}

# ============================================================================
# Inputs
# ============================================================================

# The views give each input's setup and hold with the block's derates (late
# clock and early data for hold, early clock and late data for setup), since
# the level above takes a constraint as it stands, and without clock
# uncertainty, which the level above adds.
set_clock_uncertainty 0 [all_clocks]

foreach port $ports {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [get_full_name $port]

  set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  set measured [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  compare capacitance $name $measured [dict get $view_pins $name capacitance] $cap_ff

  foreach {kind side type} {setup max setup_rising hold min hold_rising} {
    set measured ""
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set path  [$end path]
      set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      set value [expr {$side eq "max" ? $period - [ps [$end data_required_time]] + [ps $delay] \
                                      : [ps [$end data_required_time]] - [ps $delay]}]
      set measured [expr {$measured eq "" ? $value : max($measured, $value)}]
    }
    compare $kind $name $measured [view_figure $view_pins $name $type {rise_constraint fall_constraint} 0] $delay_ps
  }
}

# ============================================================================
# Outputs
# ============================================================================

# An output's arc must equal the latest arrival from a register at the
# constraints' load, with their derates, as write_timing_model gives it. The
# level above times hold with the same arc, so the earliest arrival is
# reported beside it.
set early_gap 0.0
foreach port $ports {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set name [get_full_name $port]
  # A search frees the paths of the search before, so each figure is read at
  # once. Paths from input ports are the view's combinational arcs, not these.
  set measured ""
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 20] {
    if {[string first / [get_full_name [[[$end path] start_path] pin]]] >= 0} {
      set measured [ps [$end data_arrival_time]]
      break
    }
  }
  set earliest ""
  foreach end [find_timing_paths -to $port -path_delay min -group_path_count 20 -endpoint_path_count 20] {
    if {[string first / [get_full_name [[[$end path] start_path] pin]]] >= 0} {
      set earliest [ps [$end data_arrival_time]]
      break
    }
  }
  compare output $name $measured [view_figure $view_pins $name rising_edge {cell_rise cell_fall} $load_ff] $delay_ps
  if {$measured ne "" && $earliest ne ""} {
    set early_gap [expr {max($early_gap, $measured - $earliest)}]
  }
}

# ============================================================================
# Clock insertion
# ============================================================================

# The view gives the clock's insertion without derates.
unset_timing_derate

sta::redirect_string_begin
report_clock_latency -clock [get_clocks clk] -digits 3
set text [sta::redirect_string_end]
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
    set latency($edge) [list $earliest $latest]
    set edge ""
  }
}
foreach {edge table} {rise cell_rise fall cell_fall} {
  if {![info exists latency($edge)]} {
    fail "clock: the $edge latency of clk is not in the report"
    continue
  }
  lassign $latency($edge) earliest latest
  compare clock "clk earliest $edge" $earliest [view_figure $view_pins clk min_clock_tree_path $table 0] $delay_ps
  compare clock "clk latest $edge" $latest [view_figure $view_pins clk max_clock_tree_path $table 0] $delay_ps
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "%-12s %8s %12s" figure checked "worst error"]
dict for {kind count} $checked {
  set unit [expr {$kind eq "capacitance" ? "fF" : "ps"}]
  puts [format "%-12s %8d %9.3f %s" $kind $count [dict get $worst $kind] $unit]
}
puts [format "Outputs: the earliest arrival lies up to %.1f ps before the view's figure." $early_gap]
if {[dict get $checked capacitance] == 0 || [dict get $checked output] == 0 || [dict get $checked setup] == 0} {
  fail "setup: no pin of $design was compared"
}
if {$failures} {
  puts "VIEWS FAIL: $design $corner, $failures figures outside the tolerance"
  exit 1
}
puts "VIEWS PASS: $design $corner"
