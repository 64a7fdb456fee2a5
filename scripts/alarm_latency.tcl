# ============================================================================
# alarm_latency.tcl: alarm wire timing from synchronizer to slices
# ============================================================================

set failures 0

proc fail { text } {
  global failures
  incr failures
  puts "FAIL $text"
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file { file what } {
  if { ![file readable $file] } {
    puts "FAIL setup: no $what $file"
    exit 1
  }
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# ----------------------------------------------------------------------------
# Database, views and constraints
# ----------------------------------------------------------------------------

set odb_file [need ALARM_ODB]
if { ![file readable $odb_file] } {
  puts "FAIL setup: no database $odb_file. The alarm wire is timed on the placed or routed\
    cluster, so build it first or name another database with ALARM_ODB."
  exit 1
}
set sdc_file [need ALARM_SDC]
need_file $sdc_file "constraints"
set source_pattern [need ALARM_SOURCE]
set report_file [need ALARM_REPORT]

foreach library [need ALARM_LIBS] {
  need_file $library "Liberty view"
  read_liberty $library
}
read_db $odb_file
read_sdc $sdc_file

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "FAIL setup: $unplaced instances of $odb_file are not placed"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database without its SPEF is extracted here, and a placed one is
# estimated with the flow's layer values.
source [file join [file dirname [info script]] .. flow lib rc.tcl]

set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}

if { [info exists ::env(ALARM_SPEF)] && [file readable $::env(ALARM_SPEF)] } {
  read_spef $::env(ALARM_SPEF)
  set parasitics "SPEF $::env(ALARM_SPEF)"
} elseif { $routed } {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  need_file $rules "extraction rules"
  extract_parasitics -ext_model_file $rules
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set clock [get_clocks -quiet clk]
if { $clock == "" } {
  puts "FAIL setup: $sdc_file defines no clock clk"
  exit 1
}
set period [get_property $clock period]
set clocking [expr { [get_property $clock is_propagated] ? "propagated" : "ideal" }]

puts "Database    $odb_file"
puts "Constraints $sdc_file"
puts "Parasitics  $parasitics"
puts [format "Clock       clk %s, period %.0f ps" $clocking $period]

# ----------------------------------------------------------------------------
# Paths to the slices
# ----------------------------------------------------------------------------

# Every path that ends at a slice's alarm pin must start at the one
# synchronizer output register, whatever its netlist name.
set slices {}
foreach cell [get_cells -quiet -filter "ref_name == sf_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if { [llength $slices] != 8 } {
  fail "[llength $slices] instances of sf_slice, not 8"
}

set dbu [$block getDbUnitsPerMicron]
set sources {}
set worst_slack ""
set worst_slice ""
set rows {}

foreach slice $slices {
  set pin [get_pins -quiet $slice/alarm]
  if { $pin == "" } {
    fail "$slice has no alarm pin"
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 16 \
    -endpoint_path_count 16 -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    fail "no timed path reaches $slice/alarm"
    continue
  }

  set starts {}
  foreach path $paths {
    set start [get_property $path startpoint]
    if { [lsearch -exact $starts [get_full_name $start]] < 0 } {
      lappend starts [get_full_name $start]
    }
  }
  if { [llength $starts] != 1 } {
    fail "$slice/alarm is reached from [llength $starts] startpoints: $starts"
    continue
  }
  set register [get_full_name [$start instance]]
  if { ![string match $source_pattern $register] } {
    fail "$slice/alarm starts at $register, not at a register matching $source_pattern"
    continue
  }
  if { [lsearch -exact $sources $register] < 0 } {
    lappend sources $register
  }

  set path [lindex $paths 0]
  if { [$path is_unconstrained] } {
    fail "the path from $register to $slice/alarm is unconstrained"
    continue
  }
  set slack [ps [$path slack]]
  set arrival [ps [$path data_arrival_time]]
  set required [ps [$path data_required_time]]

  # hold, for information
  set early [find_timing_paths -from $start -to $pin -path_delay min]
  set hold_slack [expr { [llength $early] ? [format %.1f [ps [[lindex $early 0] slack]]] : "-" }]

  # Manhattan distance from the register to the slice pin
  set source_inst [$block findInst $register]
  set slice_inst [$block findInst $slice]
  set distance "-"
  if { $source_inst != "NULL" && $slice_inst != "NULL" } {
    set iterm [$slice_inst findITerm alarm]
    set box [$source_inst getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $found } {
      set source_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set source_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distance [format %.0f [expr { (abs($pin_x - $source_x) + abs($pin_y - $source_y)) / double($dbu) }]]
    }
  }

  lappend rows [list $slice $distance $arrival $required $slack $hold_slack]
  if { $worst_slack == "" || $slack < $worst_slack } {
    set worst_slack $slack
    set worst_slice $slice
  }
  if { $slack < 0 } {
    fail [format "setup slack %.1f ps from %s to %s/alarm" $slack $register $slice]
  }
}

if { [llength $sources] > 1 } {
  fail "the slices' alarm pins start at [llength $sources] registers: $sources"
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

puts ""
puts "Alarm wire at the slow corner, from [join $sources] to each slice"
puts [format "%-10s %9s %11s %12s %12s %12s" slice "wire um" "arrival ps" "required ps" \
  "setup slack" "hold slack"]
foreach row $rows {
  lassign $row slice distance arrival required slack hold_slack
  puts [format "%-10s %9s %11.1f %12.1f %12.1f %12s" $slice $distance $arrival $required $slack $hold_slack]
}

puts "Hold slack is listed for information and not judged here."

if { $worst_slice != "" } {
  report_checks -to [get_pins $worst_slice/alarm] -path_delay max -fields {fanout cap slew} \
    -digits 1 > $report_file
  puts "Worst path: $report_file"
}

if { [llength $rows] == 0 } {
  fail "no slice alarm path was timed"
}
if { $failures > 0 } {
  puts "ALARM WIRE FAIL: $failures problems in $odb_file"
  exit 1
}
puts [format "ALARM WIRE PASS: worst setup slack %.1f ps at %s/alarm" $worst_slack $worst_slice]
