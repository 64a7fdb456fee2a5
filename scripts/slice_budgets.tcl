# ============================================================================
# slice_budgets.tcl: table of the slice's port budgets
# ============================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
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

proc library_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set corners {SS FF}
foreach corner $corners {
  set kit($corner)  [need_file [need BUDGET_KIT_$corner]]
  set view($corner) [need_file [need BUDGET_VIEW_$corner]]
}
set modes {func shift}
foreach mode $modes {
  set sdc($mode) [need_file [need BUDGET_SDC_[string toupper $mode]]]
}
set table_file [need BUDGET_TABLE]
set work [need BUDGET_WORK]
file mkdir $work

# ============================================================================
# Published clock latency
# ============================================================================

# The view gives the earliest and latest arrival of the rising clock at the
# slice's registers, counted from its clock pin.
foreach corner $corners {
  set text [library_text $view($corner)]
  foreach side {min max} {
    set pattern "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*\\x7b\\s*values\\s*\\(\\s*\"(\[-0-9.eE\]+)\""
    if {![regexp $pattern $text -> value]} {
      puts "FAIL view: $view($corner) has no ${side}_clock_tree_path"
      exit 1
    }
    set latency($corner,$side) $value
  }
  set latency($corner,mid) [expr {($latency($corner,min) + $latency($corner,max)) / 2.0}]
}

# ============================================================================
# Slice in a wrapper
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit($corner)
  read_liberty -corner $corner $view($corner)
}

# The first corner's cell names the ports.
set cells [get_lib_cells -quiet */sf_slice]
if {[llength $cells] != [llength $corners]} {
  puts "FAIL view: [llength $cells] cells sf_slice in the views of [llength $corners] corners"
  exit 1
}
set cell [lindex $cells 0]

# Ports of the view, in the view's order, with their bits
set ports {}
set port_direction {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  # The view lists the supplies as plain input pins.
  if {$direction ni {input output} || $name in {VDD VSS}} {
    continue
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
    if {![dict exists $port_direction $base]} {
      lappend ports $base
      dict set port_direction $base $direction
    }
  } elseif {![dict exists $port_direction $name]} {
    lappend ports $name
    dict set port_direction $name $direction
    dict set bits $name {}
  }
}

set wrapper $work/sf_slice_budget.v
set channel [open $wrapper w]
set declarations {}
set connections {}
foreach port $ports {
  set range ""
  if {[llength [dict get $bits $port]]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $port]]:0\] "
  }
  lappend declarations "  [dict get $port_direction $port] $range$port"
  lappend connections "    .$port\($port\)"
}
puts $channel "module sf_slice_budget ("
puts $channel [join $declarations ",\n"]
puts $channel ");"
puts $channel "  sf_slice u_slice ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design sf_slice_budget

# ============================================================================
# Figures of each mode
# ============================================================================

# Delays, drivers and loads as the SDC sets them, read back from the
# constraints that the session writes
proc sdc_lines {file} {
  set channel [open $file r]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  return [split $text "\n"]
}

proc port_delays {file} {
  set delays {}
  foreach line [sdc_lines $file] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-(max|min)\s.*\[get_ports (\S+)\]} $line -> kind value side name]} {
      continue
    }
    dict set delays [string trim $name "\x7b\x7d"] $side $value
  }
  return $delays
}

proc sdc_words {file command pattern} {
  set found {}
  foreach line [sdc_lines $file] {
    if {[string match "$command *" $line] && [regexp -- $pattern $line -> word]} {
      lappend found $word
    }
  }
  return [lsort -unique $found]
}

set ::env(SDC_FREE_TEST_PINS) 0
foreach mode $modes {
  read_sdc $sdc($mode)
  write_sdc -no_timestamp $work/$mode.sdc
  set delays($mode) [port_delays $work/$mode.sdc]
  set period($mode) [get_property [get_clocks clk] period]
  if {$mode eq "func"} {
    foreach port $ports {
      set pin_cap  0.0
      set slew_max 0.0
      foreach bit [get_ports $port] {
        set name [get_full_name $bit]
        set lib_pin [get_lib_pins [get_full_name $cell]/$name]
        set pin_cap  [expr {max($pin_cap, [get_property $lib_pin capacitance])}]
        set slew_max [expr {max($slew_max, [get_property [get_pins u_slice/$name] slew_max])}]
      }
      set figures($port) [list $pin_cap $slew_max]
    }
    set driver [sdc_words $work/$mode.sdc set_driving_cell {-lib_cell\s+\x7b?([^\s\x7d]+)}]
    set load   [sdc_words $work/$mode.sdc set_load {^set_load\s+(?:-pin_load\s+)?(\S+)}]
    if {[llength $driver] != 1 || [llength $load] != 1} {
      puts "FAIL constraints: drivers '$driver' and loads '$load', one of each expected"
      exit 1
    }
  }
}

# ============================================================================
# Table
# ============================================================================

proc range_of {delays bits side} {
  set values {}
  foreach bit $bits {
    set name [get_full_name $bit]
    if {[dict exists $delays $name $side]} {
      lappend values [dict get $delays $name $side]
    }
  }
  if {![llength $values]} {
    return "--"
  }
  set low  [format %.0f [tcl::mathfunc::min {*}$values]]
  set high [format %.0f [tcl::mathfunc::max {*}$values]]
  return [expr {$low eq $high ? $low : "$low to $high"}]
}

set rows {}
set missing {}
foreach port $ports {
  set direction [dict get $port_direction $port]
  set width [expr {max(1, [llength [dict get $bits $port]])}]
  set bit_list [get_ports $port]
  set cells [list "``$port``" [expr {$direction eq "input" ? "in" : "out"}] $width]
  foreach mode $modes {
    set max [range_of $delays($mode) $bit_list max]
    set min [range_of $delays($mode) $bit_list min]
    if {$port ne "clk" && ($max eq "--" || $min eq "--")} {
      lappend missing "$mode $port"
    }
    lappend cells "$max / $min"
  }
  lassign $figures($port) pin_cap slew_max
  if {$direction eq "input"} {
    lappend cells [format %.1f $pin_cap] [format %.1f $slew_max]
  } else {
    lappend cells "--" [format %.1f $slew_max]
  }
  lappend rows $cells
}
if {[llength $missing]} {
  puts "FAIL constraints: no input or output delay on [join $missing {, }]"
  exit 1
}

set heads {Port Dir Bits {Func max / min} {Shift max / min} {Pin cap (fF)} {Transition (ps)}}
set widths {}
foreach head $heads {
  lappend widths [string length $head]
}
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] " "]
}
proc line {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-${width}s" $cell]
  }
  return [string trimright [join $text " "]]
}

set channel [open $table_file w]
puts $channel ".. =========================================================================="
puts $channel ".. slice_budgets.rst: slice port budgets, written by scripts/slice_budgets.tcl"
puts $channel ".. =========================================================================="
puts $channel ""
puts $channel "====================================="
puts $channel "Jawfish-SF slice port budgets"
puts $channel "====================================="
puts $channel ""
puts $channel "The slice's constraints give the top a share of every boundary path, counted"
puts $channel "from the mean arrival of the rising clock at the slice's registers. The timing"
puts $channel "views publish that arrival as the earliest and latest insertion delay from the"
puts $channel "slice's clock pin, and the mean lies between them."
puts $channel ""
puts $channel "The published insertion delay is given below in ps."
puts $channel ""
puts $channel "====== ======== ======== ========"
puts $channel "Corner Earliest Latest   Midpoint"
puts $channel "====== ======== ======== ========"
foreach corner $corners {
  puts $channel [format "%-6s %8.1f %8.1f %8.1f" $corner $latency($corner,min) $latency($corner,max) $latency($corner,mid)]
}
puts $channel "====== ======== ======== ========"
puts $channel ""
puts $channel [format "The periods are %.0f ps in functional mode and %.0f ps in scan shift. Every" $period(func) $period(shift)]
puts $channel "input is driven by ``$driver`` and every output drives [format %.0f $load] fF. An input delay is"
puts $channel "the time from the mean clock arrival to the driver's input that the top may"
puts $channel "take, and an output delay the time from the slice pin to the next mean"
puts $channel "arrival that the top needs. The transition of an input is the one that the"
puts $channel "driver gives into the pin at SS, which the top must not exceed. The"
puts $channel "transition of an output is the slice's own into the load at SS. A range"
puts $channel "spans the bits of a bus."
puts $channel ""
puts $channel "The budgets of every port are listed below in ps."
puts $channel ""
puts $channel [rule $widths]
puts $channel [line $widths $heads]
puts $channel [rule $widths]
foreach row $rows {
  puts $channel [line $widths $row]
}
puts $channel [rule $widths]
close $channel
puts "Budgets of [llength $rows] ports written to $table_file"
