# ============================================================================
# check_vt_mix.tcl: standard cells by threshold voltage flavour
# ============================================================================

set failures 0

proc fail { text } {
  global failures
  incr failures
  puts "FAIL $text"
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc load_block { file } {
  if { ![file readable $file] } {
    puts "FAIL setup: no database $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    puts "FAIL setup: $file holds no block"
    exit 1
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Logic cells are counted, tie cells, clock buffers and clock gates
# included. Fill, decap and tap cells are not, nor any master without a
# signal pin, and macros and hardened blocks are listed apart. The flavour is
# the ASAP7 suffix of the master: _R, _L or _SL.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP RING}

proc count_cells { block } {
  global physical_types
  set counts [dict create R 0 L 0 SL 0 physical 0]
  set macros [dict create]
  set unknown [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if { [$master isBlock] || [string match PAD* $type] } {
      dict incr macros $name
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        set signal 1
        break
      }
    }
    if { $type in $physical_types || !$signal } {
      dict incr counts physical
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
      dict incr counts $flavour
    } else {
      dict incr unknown $name
    }
  }
  return [list $counts $macros $unknown]
}

proc share { part whole } {
  if { $whole == 0 } {
    return 0.0
  }
  return [expr { 100.0 * $part / $whole }]
}

proc report_row { label counts } {
  set total [expr { [dict get $counts R] + [dict get $counts L] + [dict get $counts SL] }]
  puts [format "%-22s %8d %8d %8d %9d %9.1f%%" $label [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] $total [share [dict get $counts SL] $total]]
  return $total
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set limit [need VT_LIMIT]
set top [load_block [need VT_ODB]]
lassign [count_cells $top] top_counts top_macros top_unknown

set rows [list [list "[$top getName] own" $top_counts]]
set total_counts $top_counts
set unknown $top_unknown

# A hardened block counts once for every instance of it in the level.
if { [info exists ::env(VT_BLOCK_ODB)] && $::env(VT_BLOCK_ODB) != "" } {
  set inner [load_block $::env(VT_BLOCK_ODB)]
  set inner_name [$inner getName]
  if { ![dict exists $top_macros $inner_name] } {
    puts "FAIL setup: [$top getName] holds no instance of $inner_name"
    exit 1
  }
  set copies [dict get $top_macros $inner_name]
  dict unset top_macros $inner_name
  lassign [count_cells $inner] inner_counts inner_macros inner_unknown
  lappend rows [list "$inner_name own" $inner_counts]
  set copied [dict create]
  foreach flavour {R L SL physical} {
    dict set copied $flavour [expr { $copies * [dict get $inner_counts $flavour] }]
    dict incr total_counts $flavour [dict get $copied $flavour]
  }
  lappend rows [list "$copies x $inner_name" $copied]
  dict for {name count} $inner_unknown {
    dict incr unknown $name [expr { $copies * $count }]
  }
  puts "Blocks: $copies x $inner_name"
}

dict for {name count} $top_macros {
  puts "Macros not counted: $count x $name"
}

puts [format "%-22s %8s %8s %8s %9s %10s" cells LVT RVT SLVT total "SLVT share"]
foreach row $rows {
  report_row {*}$row
}
set total [report_row total $total_counts]
puts "Fill, decap and tap cells not counted: [dict get $total_counts physical]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

dict for {name count} $unknown {
  fail "$count cells of $name have no Vt flavour"
}
if { $total == 0 } {
  fail "no standard cell found"
}
set slvt_share [share [dict get $total_counts SL] $total]
if { $slvt_share > $limit } {
  fail [format "SLVT share %.1f%% is over the limit of %s%%" $slvt_share $limit]
}

if { $failures > 0 } {
  puts "VT MIX FAIL: [$top getName]"
  exit 1
}
puts [format "VT MIX PASS: [$top getName], SLVT %.1f%% of %d cells, limit %s%%" $slvt_share $total $limit]
