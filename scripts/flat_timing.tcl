# ============================================================================
# flat_timing.tcl: cluster and slices timed flat, one mode and corner
# ============================================================================

set started [clock seconds]

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 2
  }
  return $::env($name)
}

set mode   [need FLAT_MODE]
set corner [need FLAT_CORNER]

# A failed step ends the session with a result line that names it.
proc fail { item text } {
  puts "FAIL $item: $text"
  puts [format "RESULT %-6s %-6s %-6s %s" $::mode $::corner ERROR $item]
  exit 2
}

proc progress { item } {
  puts [format "%-12s done at %4d s" $item [expr { [clock seconds] - $::started }]]
}

proc step { item script } {
  if { [catch { uplevel 1 $script } message] } {
    fail $item $message
  }
  progress $item
}

# Runs a command, returns its report and warning text, and fails on an error.
proc capture { item script } {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $code } {
    puts [join [lrange [split $text "\n"] 0 19] "\n"]
    fail $item $message
  }
  return $text
}

proc warnings { text } {
  return [lsearch -all -inline -regexp [split $text "\n"] {^Warning}]
}

proc fail_on_warnings { item text subject } {
  set found [warnings $text]
  if { [llength $found] } {
    puts [join [lrange $found 0 19] "\n"]
    fail $item "[llength $found] warnings $subject"
  }
}

# ============================================================================
# Inputs
# ============================================================================

# FLAT_ALONE=1 times the slice by itself, with its own SDC, for the figures
# that the flat ones are held against.
set alone      [expr { [info exists ::env(FLAT_ALONE)] && $::env(FLAT_ALONE) }]
set block_name sf_slice
set top_name   [expr { $alone ? $block_name : "sf_cluster" }]

set sdc           [need FLAT_SDC]
set libraries     [need FLAT_LIBS]
set slice_netlist [need FLAT_SLICE_NETLIST]
set slice_spef    [need FLAT_SLICE_SPEF]
set report        [need FLAT_REPORT]
set inputs        [list {*}$libraries $sdc $slice_netlist $slice_spef]
if { !$alone } {
  set top_netlist [need FLAT_TOP_NETLIST]
  set top_spef    [need FLAT_TOP_SPEF]
  set slice_count [need FLAT_SLICE_COUNT]
  lappend inputs $top_netlist $top_spef
}

foreach file $inputs {
  if { ![file isfile $file] || [file size $file] == 0 } {
    fail files "$file is missing or empty"
  }
}

# A SPEF must be written for the module it is read into. Sign-off names its
# files by corner (SS.spef), so such a name must match the session's corner.
proc check_spef { file module } {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if { ![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design] } {
    fail parasitics "$file has no *DESIGN line"
  }
  if { $design != $module } {
    fail parasitics "$file was written for $design, not $module"
  }
  set name [file rootname [file tail $file]]
  if { $name in {SS TT FF} && $name != $::corner } {
    fail parasitics "$file is read at corner $::corner"
  }
}

check_spef $slice_spef $block_name
if { !$alone } {
  check_spef $top_spef $top_name
}

# ============================================================================
# Design
# ============================================================================

# Every file of the kit repeats a timing group on output ports (1212), which
# is kept out of the log. Any other warning fails.
suppress_msg 1212
fail_on_warnings libraries [capture libraries {
  foreach file $libraries {
    read_liberty $file
  }
}] "reading Liberty"
progress libraries

# The slice's netlist defines the module that the cluster places eight
# times. Its abstract view is never read, so every copy links to the netlist.
# A warning here means a port or cell that does not match, so it fails.
set linked [capture netlists {
  read_verilog $slice_netlist
  if { !$alone } {
    read_verilog $top_netlist
  }
  if { ![link_design -no_black_boxes $top_name] } {
    error "$top_name does not link without black boxes"
  }
}]
fail_on_warnings netlists $linked "linking $top_name with $block_name from its netlist"
progress netlists

# Slice instances
set slices {}
if { !$alone } {
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] == $block_name } {
      lappend slices [get_full_name $cell]
    }
  }
  if { [llength $slices] != $slice_count } {
    fail netlists "[llength $slices] instances of $block_name, $slice_count expected"
  }
  foreach slice $slices {
    if { [llength [get_cells -quiet $slice/*]] == 0 } {
      fail netlists "$slice holds no cells"
    }
  }
  puts "Slice instances: $slices"
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF goes first, then the slice's once for each instance, and
# all of them before the first timing query. A slice's SPEF read after a
# timing update left the delays of its boundary nets as they were.
proc read_parasitics { file args } {
  fail_on_warnings parasitics [capture parasitics { read_spef {*}$args $file }] "reading $file $args"
}

step parasitics {
  if { $alone } {
    read_parasitics $slice_spef
  } else {
    read_parasitics $top_spef
  }
  foreach slice $slices {
    read_parasitics $slice_spef -path $slice
  }
}

# ============================================================================
# Annotation
# ============================================================================

# Every driver with a load must have its net in the SPEF, and a boundary net
# counts only when the top's part and the slice's join. OpenSTA lists the
# first as unannotated and the second as partially unannotated. Drivers
# without a load (unused inputs, the tree's dummy loads) have no wire, so
# they are counted apart by owner and kind.
proc load_count { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" && [get_ports -quiet $name] != "" } {
    set pin [sta::find_pin $name]
  }
  if { $pin == "" || $pin == "NULL" } {
    return -1
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] == "wire" } {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

proc owner { name } {
  foreach slice $::slices {
    if { [string match $slice/* $name] } {
      return $slice
    }
  }
  return $::top_name
}

proc driver_kind { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    return unused_input
  }
  set cell [get_cells -of_objects $pin]
  if { [string match clkload* [get_name $cell]] } {
    return tree_dummy_load
  }
  return "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
}

set annotation [capture annotation { report_parasitic_annotation -report_unannotated }]
set section ""
set unloaded [dict create]
set unloaded_total 0
set missing [dict create]
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial] } {
    set section [expr { $partial == "" ? "whole" : "partial" }]
    continue
  }
  if { $line == "" || ($section == "partial" && [string match "  *" $line]) } {
    continue
  }
  if { $section == "" || ![regexp {^ (\S+)$} $line -> driver] } {
    fail annotation "unparsed line '$line'"
  }
  set loads [load_count $driver]
  if { $loads < 0 } {
    fail annotation "driver $driver not found in the netlist"
  }
  if { $section == "whole" && $loads == 0 } {
    dict incr unloaded "[owner $driver] [driver_kind $driver]"
    incr unloaded_total
    continue
  }
  dict lappend missing [owner $driver] "$section $driver"
}
if { [dict size $missing] } {
  dict for {name drivers} $missing {
    puts "FAIL annotation: $name has [llength $drivers] unannotated drivers, first [lindex $drivers 0]"
  }
  fail annotation "nets of [join [dict keys $missing] {, }] are not annotated"
}

# Drivers without a load, by owner and kind
set unloaded_lines {}
foreach key [lsort [dict keys $unloaded]] {
  lassign $key name kind
  lappend unloaded_lines [format "%-10s %-28s %6d" $name $kind [dict get $unloaded $key]]
}
puts "Drivers without a load, so without a wire: $unloaded_total"
foreach line $unloaded_lines {
  puts "  $line"
}
progress annotation

# ============================================================================
# Constraints
# ============================================================================

# The mode's SDC is read as in sign-off: after the tree and the parasitics,
# with scan and test pins held by its own case analysis.
unset -nocomplain ::env(SDC_FREE_TEST_PINS) ::env(SDC_NO_DRIVING_CELL)
set ::clock_tree_built 1
# Sign-off's resolved constraints (effective.sdc, written by write_sdc) give
# times in ns, where the project's SDCs and this session's reports use ps.
set channel [open $sdc]
set written [string match "*Created by write_sdc*" [read $channel 400]]
close $channel
if { $written } {
  set_cmd_units -time ns
}
set constraints [capture constraints { source $sdc }]
if { $written } {
  set_cmd_units -time ps
}
set sdc_warnings [warnings $constraints]
foreach line $sdc_warnings {
  puts $line
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress constraints

# Every clock gate must pass the rising edge, or the registers behind it go
# untimed without any message. The kit's own ICG views do that in shift mode.
set gates 0
set stopped {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  incr gates
  set gated [get_pins [get_full_name $cell]/GCLK]
  set arrival [get_property $gated arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
    lappend stopped [get_full_name $gated]
  }
}
if { [llength $stopped] } {
  fail "clock gates" "[llength $stopped] of $gates pass no rising clock edge, first [lindex $stopped 0]"
}

# Registers without a clock and endpoints without a constraint are named and
# counted as untimed, which keeps the run from passing.
set setup_check [capture constraints { check_setup -verbose -no_clock -unconstrained_endpoints }]
set untimed {}
set kind ""
foreach line [split $setup_check "\n"] {
  if { [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line] } {
    set kind unclocked
  } elseif { [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] } {
    set kind unconstrained
  } elseif { $kind != "" && [regexp {^\s+(\S+)$} $line -> name] } {
    lappend untimed "$kind $name"
  } elseif { $line != "" } {
    fail constraints "unparsed line '$line'"
  }
}
foreach line $untimed {
  puts "Untimed: $line"
}
progress checks

# Port budgets count from the register that at_mean_arrival picks. Flat, it
# averages over the slices' registers too, while the cluster's own sign-off
# leaves the slices out as macros, so the port paths move by the difference.
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

set reference_name "-"
set reference_arrival "-"
if { [info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0 } {
  set reference [lindex $::outside [expr { $at + 1 }]]
  set reference_name [get_full_name $reference]
  set reference_arrival [format "%.1f" [arrival $reference]]
} elseif { $written } {
  # Sign-off's resolved SDC names the reference pin in each port delay.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set names [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if { [llength $names] == 1 && [regexp {\{([^\}]+)\}} [lindex $names 0] -> reference_name] } {
    set reference_arrival [format "%.1f" [arrival [get_pins $reference_name]]]
  } elseif { [llength $names] > 1 } {
    fail constraints "[llength $names] reference pins in $sdc, one expected"
  }
}
set counts [dict create $top_name 0 slices 0]
set sums   [dict create $top_name 0.0 slices 0.0]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if { $time == "" || abs($time) > 1e9 } {
    continue
  }
  set group [expr { [owner [get_full_name $pin]] == $top_name ? $top_name : "slices" }]
  dict incr counts $group
  dict set sums $group [expr { [dict get $sums $group] + $time }]
}
set arrival_lines {}
dict for {group count} $counts {
  if { $count } {
    lappend arrival_lines [format "%-10s %6d registers, mean clock arrival %6.1f ps" \
      $group $count [expr { [dict get $sums $group] / $count }]]
  }
}
puts "Port reference: $reference_name at $reference_arrival ps"
foreach line $arrival_lines {
  puts "  $line"
}

# ============================================================================
# Timing
# ============================================================================

# Setup and hold over every endpoint, recovery, removal and gating checks
# included. The internal figures leave out paths from or to a port, whose
# budgets hang on the reference above.
group_path -name ports -from [all_inputs -no_clocks]
group_path -name ports -to [all_outputs]

proc internal { side } {
  set worst ""
  foreach clock [all_clocks] {
    set path [find_timing_paths -path_delay $side -path_group [get_name $clock] -group_path_count 1]
    if { $path != "" && ($worst == "" || [get_property $path slack] < $worst) } {
      set worst [get_property $path slack]
    }
  }
  return [expr { $worst == "" ? "-" : [format "%.1f" $worst] }]
}

step timing {
  set setup_slack    [worst_slack -max]
  set setup_tns      [total_negative_slack -max]
  set setup_count    [sta::endpoint_violation_count max]
  set hold_slack     [worst_slack -min]
  set hold_tns       [total_negative_slack -min]
  set hold_count     [sta::endpoint_violation_count min]
  set setup_internal [internal max]
  set hold_internal  [internal min]
}
if { abs($setup_slack) > 1e20 || abs($hold_slack) > 1e20 } {
  fail timing "no constrained path"
}
set verdict [expr { $setup_slack >= 0 && $hold_slack >= 0 && ![llength $untimed] ? "PASS" : "FAIL" }]
set result [format "%-6s %-6s %-6s %8.1f %11.1f %6d %8s %8.1f %11.1f %6d %8s %7d" \
  $mode $corner $verdict $setup_slack $setup_tns $setup_count $setup_internal \
  $hold_slack $hold_tns $hold_count $hold_internal [llength $untimed]]
set result_header [format "%-6s %-6s %-6s %8s %11s %6s %8s %8s %11s %6s %8s %7s" \
  mode corner result setup tns count internal hold tns count internal untimed]

# ============================================================================
# Hold at each slice
# ============================================================================

# Worst hold path of each kind: start and end inside the slice, from outside
# into it, and from it to outside. A path that leaves the slice and comes back
# falls under inside. Alone, outside means the slice's ports.
proc worst_hold { args } {
  set path ""
  foreach found [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if { $path == "" || [get_property $found slack] < [get_property $path slack] } {
      set path $found
    }
  }
  if { $path == "" } {
    return [list - "no path"]
  }
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  return [list [format "%.1f" $slack] "$from -> $to"]
}

# The clock port is left out of the sources. As a startpoint it stands for
# every path of its clock, inside ones too, and takes minutes a slice.
proc outside { slice objects } {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    if { ![string match $slice/* $name] && $name ni $clock_sources } {
      lappend kept $object
    }
  }
  return $kept
}

proc slice_hold { name cells sources sinks } {
  lassign [worst_hold -from $cells -to $cells] inside inside_path
  lassign [list - "no source"] into into_path
  if { [llength $sources] } {
    lassign [worst_hold -from $sources -to $cells] into into_path
  }
  lassign [list - "no sink"] out out_path
  if { [llength $sinks] } {
    lassign [worst_hold -from $cells -to $sinks] out out_path
  }
  lappend ::slice_lines [format "%-9s %8s %8s %8s" $name $inside $into $out]
  lappend ::slice_paths "$name inside: $inside_path" "$name into:   $into_path" "$name out of: $out_path"
}

set slice_lines {}
set slice_paths {}
step slices {
  if { $alone } {
    slice_hold alone [get_cells *] [all_inputs -no_clocks] [all_outputs]
  }
  foreach slice $slices {
    set inputs  [get_pins -filter "direction == input" $slice/*]
    set outputs [get_pins -filter "direction == output" $slice/*]
    slice_hold $slice [get_cells $slice/*] \
      [outside $slice [get_fanin -flat -startpoints_only -to $inputs]] \
      [outside $slice [get_fanout -flat -endpoints_only -from $outputs]]
  }
}

# ============================================================================
# Report
# ============================================================================

# Peak memory of this session
set memory ""
if { ![catch { open /proc/self/status } status] } {
  regexp -line {^VmHWM:\s+(\d+)} [read $status] -> memory
  close $status
  set memory [format "%.1f GB" [expr { $memory / 1048576.0 }]]
}
set elapsed [expr { [clock seconds] - $started }]

# Inputs, figures and worst paths
set header [list mode $mode corner $corner constraints $sdc libraries [join $libraries "\n                 "]]
if { !$alone } {
  lappend header top $top_netlist top_parasitics $top_spef
}
lappend header slice $slice_netlist slice_parasitics $slice_spef instances $slices \
  port_reference "$reference_name at $reference_arrival ps" \
  runtime "$elapsed s" peak_memory $memory

set file [open $report w]
foreach {key value} $header {
  puts $file [format "%-16s %s" $key $value]
}
puts $file ""
puts $file "Clock arrival at the registers"
foreach line $arrival_lines {
  puts $file "  $line"
}
puts $file ""
puts $file "Constraint warnings: [llength $sdc_warnings]"
foreach line $sdc_warnings {
  puts $file "  $line"
}
puts $file ""
puts $file "Drivers without a load, so without a wire: $unloaded_total"
foreach line $unloaded_lines {
  puts $file "  $line"
}
puts $file ""
puts $file "Clock gates: $gates, each passing the rising edge"
puts $file ""
puts $file "Untimed registers and endpoints: [llength $untimed]"
foreach line $untimed {
  puts $file "  $line"
}
puts $file ""
puts $file "Slack (ps); internal leaves out paths from or to a port"
puts $file $result_header
puts $file $result
puts $file ""
puts $file "Worst hold slack (ps) of paths at each slice"
puts $file [format "%-9s %8s %8s %8s" instance inside into out_of]
foreach line $slice_lines {
  puts $file $line
}
puts $file ""
foreach line $slice_paths {
  puts $file $line
}
puts $file ""
close $file

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $report
foreach clock [all_clocks] {
  foreach side {max min} {
    report_checks -path_delay $side -path_group [get_name $clock] -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 1 >> $report
  }
}

# Result lines for the summary. The slice alone is judged by its own
# sign-off, so only an error fails that session.
foreach line $slice_lines {
  puts "SLICE  $line"
}
puts "Runtime $elapsed s, peak memory $memory"
puts "RESULT $result"
exit [expr { $verdict == "PASS" || $alone ? 0 : 1 }]
