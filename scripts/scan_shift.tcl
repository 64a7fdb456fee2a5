# ============================================================================
# scan_shift.tcl: scan chain trace and netlist for shift simulation
# ============================================================================

set failures 0

proc fail { text } {
  global failures
  incr failures
  puts "FAIL $text"
}

# Instance names without the escapes of the database
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set odb_file [need SCAN_ODB]
set out_dir  [need SCAN_DIR]
if { ![file readable $odb_file] } {
  puts "FAIL setup: no database $odb_file"
  exit 1
}

# Liberty gives buffers, inverters and registers. A cell without a view is
# never followed, so a chain through it shows as broken.
set libraries [need SCAN_LIBS]
foreach library $libraries {
  if { ![file readable $library] } {
    puts "FAIL setup: no Liberty file $library"
    exit 1
  }
  read_liberty $library
}

# Hardened blocks inside this level, as MASTER=CHAIN_TABLE pairs. Each row of
# a table holds a chain's index, flop count and inversion count.
set blocks [dict create]
if { [info exists ::env(SCAN_BLOCKS)] } {
  foreach pair $::env(SCAN_BLOCKS) {
    lassign [split $pair =] master table
    if { ![file readable $table] } {
      puts "FAIL setup: no chain table $table for $master"
      exit 1
    }
    set handle [open $table]
    while { [gets $handle line] >= 0 } {
      if { [scan $line "%d %d %d" index length inversions] != 3 } {
        puts "FAIL setup: unreadable line in $table: $line"
        exit 1
      }
      dict set blocks $master $index [list $length $inversions]
    }
    close $handle
  }
}

read_db $odb_file
set block [ord::get_db_block]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

set cell_class [dict create]

# buffer, inverter or other, by the Liberty view of the master
proc cell_class { master } {
  global cell_class
  set name [$master getName]
  if { ![dict exists $cell_class $name] } {
    set class other
    set cells [get_lib_cells -quiet */$name]
    if { [llength $cells] > 0 } {
      set cell [lindex $cells 0]
      if { [$cell is_buffer] } {
        set class buffer
      } elseif { [$cell is_inverter] } {
        set class inverter
      }
    }
    dict set cell_class $name $class
  }
  return [dict get $cell_class $name]
}

# Every edge-triggered register that is a standard cell
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isBlock] } {
    dict set registers [$inst getName] [[$inst getMaster] getName]
  }
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# The chain links that a net reaches through buffers and inverters: SI pins,
# scan inputs of hardened blocks and scan output ports, each as {kind object
# inversions cells}. A buffer on a QN net may also drive functional loads,
# so every branch is searched.
proc chain_links { net inversions cells visited_name } {
  upvar $visited_name visited
  set links {}
  if { [dict exists $visited [$net getName]] } {
    return $links
  }
  dict set visited [$net getName] 1

  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend links [list port [$bterm getName] $inversions $cells]
    }
  }

  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" && [dict exists $::registers [$inst getName]] } {
      lappend links [list flop $inst $inversions $cells]
    } elseif { [$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
      lappend links [list block [list $inst $index] $inversions $cells]
    } elseif { ![$master isBlock] } {
      set class [cell_class $master]
      if { $class == "other" } {
        continue
      }
      set step [expr { $class == "inverter" ? 1 : 0 }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend links {*}[chain_links [$output getNet] [expr { $inversions + $step }] \
            [expr { $cells + 1 }] visited]
        }
      }
    }
  }
  return $links
}

proc link_name { link } {
  lassign $link kind object
  switch $kind {
    port  { return $object }
    flop  { return "[plain [$object getName]]/SI" }
    block { return "[plain [[lindex $object 0] getName]]/scan_in\[[lindex $object 1]\]" }
  }
}

# Follows one chain from its scan input port. Returns {length inversions
# buffers first last}, buffers counting inverters too, or an empty list
# after reporting the fault.
proc trace_chain { index } {
  global block blocks on_chain block_chains
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set inversions 0
  set buffers 0
  set first ""
  set last ""
  set location $in_name

  while { 1 } {
    if { $net == "NULL" } {
      fail "chain $index: $location drives no net"
      return {}
    }
    set visited [dict create]
    set links [chain_links $net 0 0 visited]
    if { [llength $links] == 0 } {
      fail "chain $index: breaks after $length flops at net [plain [$net getName]] ([plain $location])"
      return {}
    }
    if { [llength $links] > 1 } {
      set names {}
      foreach link [lrange $links 0 3] {
        lappend names [link_name $link]
      }
      fail "chain $index: forks after $length flops at net [plain [$net getName]] into [join $names {, }]"
      return {}
    }

    lassign [lindex $links 0] kind object step cells
    incr inversions $step
    incr buffers $cells
    switch $kind {
      port {
        if { $object != $out_name } {
          fail "chain $index: $in_name ends at $object"
          return {}
        }
        return [list $length $inversions $buffers $first $last]
      }
      flop {
        set name [$object getName]
        if { [dict exists $on_chain $name] } {
          fail "chain $index: reaches [plain $name] a second time, after $length flops (it is on chain [dict get $on_chain $name])"
          return {}
        }
        dict set on_chain $name $index
        incr length
        if { $first == "" } {
          set first $name
        }
        set last $name
        set output [$object findITerm QN]
        if { $output != "NULL" } {
          incr inversions
        } else {
          set output [$object findITerm Q]
        }
        set location "$name/[[$output getMTerm] getName]"
        set net [$output getNet]
      }
      block {
        lassign $object inst block_index
        set master [[$inst getMaster] getName]
        set key "[$inst getName] $block_index"
        if { ![dict exists $blocks $master $block_index] } {
          fail "chain $index: enters $key of $master, which has no chain table"
          return {}
        }
        if { [dict exists $block_chains $key] } {
          fail "chain $index: enters $key a second time"
          return {}
        }
        dict set block_chains $key $index
        lassign [dict get $blocks $master $block_index] block_length block_inversions
        incr length $block_length
        incr inversions $block_inversions
        set last "[$inst getName]/chain$block_index"
        if { $first == "" } {
          set first $last
        }
        set output [$inst findITerm "scan_out\[$block_index\]"]
        set location "[$inst getName]/scan_out\[$block_index\]"
        if { $output == "NULL" } {
          fail "chain $index: $master has no pin scan_out\[$block_index\]"
          return {}
        }
        set net [$output getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set indices {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
if { [llength $indices] == 0 } {
  puts "FAIL setup: [$block getName] has no scan_in port"
  exit 1
}

set on_chain [dict create]
set block_chains [dict create]
set table {}
puts [format "%-6s %8s %8s %11s  %-8s  %s" chain flops buffers inversions polarity "first and last flop"]
foreach index $indices {
  set result [trace_chain $index]
  if { [llength $result] == 0 } {
    continue
  }
  lassign $result length inversions buffers first last
  if { $length == 0 } {
    fail "chain $index: holds no flop"
    continue
  }
  set polarity [expr { $inversions % 2 ? "inverted" : "true" }]
  puts [format "%-6d %8d %8d %11d  %-8s  %s ... %s" $index $length $buffers $inversions $polarity \
    [plain $first] [plain $last]]
  lappend table "$index $length $inversions"
}

# Every scan output is reached, every register is on a chain, and every
# chain of every hardened block is on a chain of this level.
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [lsearch -exact $indices $index] < 0 } {
    fail "scan_out\[$index\] has no scan_in\[$index\]"
  }
}

# Asynchronous flops have no scan twin and stand off the chains, each
# matched by one pattern of SCAN_OFF_CHAIN. A pattern must match exactly one
# register, and that register must be on no chain.
set off_chain {}
if { [info exists ::env(SCAN_OFF_CHAIN)] } {
  foreach pattern $::env(SCAN_OFF_CHAIN) {
    set matches {}
    dict for {name master} $registers {
      if { [string match $pattern [plain $name]] } {
        lappend matches $name
      }
    }
    if { [llength $matches] != 1 } {
      fail "off-chain pattern $pattern matches [llength $matches] registers of [$block getName]"
      continue
    }
    set name [lindex $matches 0]
    if { [dict exists $on_chain $name] } {
      fail "off-chain flop [plain $name] is on chain [dict get $on_chain $name]"
    } else {
      puts "Off chain by design: [plain $name] ([dict get $registers $name])"
      lappend off_chain $name
    }
  }
}

set loose [dict create]
dict for {name master} $registers {
  if { ![dict exists $on_chain $name] && [lsearch -exact $off_chain $name] < 0 } {
    dict lappend loose $master $name
  }
}
dict for {master names} $loose {
  fail "[llength $names] $master flops on no chain: [plain [join [lrange $names 0 3] {, }]]"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $blocks $master] } {
    foreach block_index [dict keys [dict get $blocks $master]] {
      if { ![dict exists $block_chains "[$inst getName] $block_index"] } {
        fail "chain $block_index of [$inst getName] ($master) is on no chain of [$block getName]"
      }
    }
  }
}

set flop_total [dict size $registers]
set chained [dict size $on_chain]
puts "[llength $table] of [llength $indices] chains traced, $chained of $flop_total flops of [$block getName] on them, [llength $off_chain] off chain by design, [dict size $block_chains] block chains"

# ----------------------------------------------------------------------------
# Netlist and chain table
# ----------------------------------------------------------------------------

# Tap, fill and decap cells have no model and no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# The table is written whenever every chain traced, so that the shift can
# still be simulated beside a flop that is on no chain.
set handle [open $out_dir/chains.txt w]
if { [llength $table] == [llength $indices] } {
  puts $handle [join $table \n]
}
close $handle

if { $failures > 0 } {
  puts "SCAN TRACE FAIL: $failures faults in [$block getName]"
  exit 1
}
puts "SCAN TRACE PASS: [$block getName]"
