# ============================================================================
# ir_sum.tcl: IR drop of both levels against the rail budget
# ============================================================================

# The specification's static drop limit for each rail, in percent of the
# supply, shared between the slice and the cluster by their limits files.
set rail_limit_pct 3.0

set failures 0

proc fail { text } {
  global failures
  incr failures
  puts "FAIL $text"
}

proc read_figures { file_name } {
  set figures [dict create]
  if { ![file readable $file_name] } {
    return $figures
  }
  set file [open $file_name]
  while { [gets $file line] >= 0 } {
    if { [regexp {^(\S+)\s+(.*?)\s*$} $line -> key value] } {
      dict set figures $key $value
    }
  }
  close $file
  return $figures
}

proc number { figures key } {
  if { [dict exists $figures $key] && [string is double -strict [lindex [dict get $figures $key] 0]] } {
    return [lindex [dict get $figures $key] 0]
  }
  return ""
}

# The level's share of the rail limit, from its sign-off limits
proc share { level } {
  set share ""
  set file_name signoff/$level.limits.toml
  if { [file readable $file_name] } {
    set file [open $file_name]
    while { [gets $file line] >= 0 } {
      regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> share
    }
    close $file
  }
  return $share
}

if { $argc != 2 } {
  puts "usage: tclsh scripts/ir_sum.tcl SLICE_RESULTS CLUSTER_RESULTS"
  exit 2
}
set levels {sf_slice sf_cluster}

# ---------------------------------------------------------------- figures
foreach level $levels file_name $argv {
  set figures [read_figures $file_name]
  set data($level) $figures
  set usable($level) 0
  if { ![dict size $figures] } {
    fail "$level: no results in $file_name"
    continue
  }
  if { ![dict exists $figures level] || [dict get $figures level] != $level } {
    fail "$level: $file_name holds no results of $level"
    continue
  }
  if { ![dict exists $figures status] } {
    fail "$level: no status in $file_name"
    continue
  }
  if { [dict get $figures status] != "ok" } {
    fail "$level: the analysis failed ([dict get $figures status])"
    continue
  }
  set usable($level) 1
  foreach key {supply_v power_mw VDD_drop_mv VSS_drop_mv} {
    if { [number $figures $key] == "" } {
      fail "$level: $key missing or not a number in $file_name"
      set usable($level) 0
    }
  }
  if { [share $level] == "" } {
    fail "$level: no ir_drop_pct in signoff/$level.limits.toml"
    set usable($level) 0
  }
}

if { $usable(sf_slice) && $usable(sf_cluster) } {
  # Drops add only at one corner and one load.
  foreach key {corner supply_v} {
    if { [dict get $data(sf_slice) $key] != [dict get $data(sf_cluster) $key] } {
      fail "$key differs between the levels"
    }
  }
  set slice_mw [number $data(sf_cluster) slice_mw]
  set power_mw [number $data(sf_slice) power_mw]
  if { $slice_mw == "" || abs($slice_mw - $power_mw) > 0.01 } {
    fail "the cluster ran with slice_mw '$slice_mw', the slice draws $power_mw mW"
  }
}

# ---------------------------------------------------------------- table
puts [format "%-5s %-12s %9s %8s %7s  %s" Rail Level "Drop mV" "Drop %" "Bar %" Result]
foreach rail {VDD VSS} {
  set sum_mv 0.0
  set complete 1
  foreach level $levels {
    if { !$usable($level) } {
      set complete 0
      puts [format "%-5s %-12s %9s %8s %7s  %s" $rail $level - - - missing]
      continue
    }
    set supply [number $data($level) supply_v]
    set drop_mv [number $data($level) ${rail}_drop_mv]
    set drop_pct [expr {0.1 * $drop_mv / $supply}]
    set bar [share $level]
    set result [expr {$drop_pct <= $bar ? "pass" : "FAIL"}]
    if { $result == "FAIL" } {
      incr failures
    }
    puts [format "%-5s %-12s %9.2f %8.3f %7.1f  %s" $rail $level $drop_mv $drop_pct $bar $result]
    set sum_mv [expr {$sum_mv + $drop_mv}]
  }

  # The sensor hangs on the cluster grid alone.
  if { $usable(sf_cluster) } {
    set sensor_mv [number $data(sf_cluster) ${rail}_sensor_mv]
    if { $sensor_mv == "" } {
      fail "sf_cluster: ${rail}_sensor_mv missing or not a number"
    } else {
      set sensor_pct [expr {0.1 * $sensor_mv / [number $data(sf_cluster) supply_v]}]
      set result [expr {$sensor_pct <= $rail_limit_pct ? "pass" : "FAIL"}]
      if { $result == "FAIL" } {
        incr failures
      }
      puts [format "%-5s %-12s %9.2f %8.3f %7.1f  %s" $rail sensor $sensor_mv $sensor_pct $rail_limit_pct $result]
    }
  }

  if { $complete } {
    set sum_pct [expr {0.1 * $sum_mv / [number $data(sf_slice) supply_v]}]
    set result [expr {$sum_pct <= $rail_limit_pct ? "pass" : "FAIL"}]
    if { $result == "FAIL" } {
      incr failures
    }
    puts [format "%-5s %-12s %9.2f %8.3f %7.1f  %s" $rail "slice + top" $sum_mv $sum_pct $rail_limit_pct $result]
  } else {
    puts [format "%-5s %-12s %9s %8s %7.1f  %s" $rail "slice + top" - - $rail_limit_pct missing]
  }
}

if { $failures } {
  puts "IR drop: $failures failures"
  exit 1
}
puts "IR drop: every rail within its budget"
