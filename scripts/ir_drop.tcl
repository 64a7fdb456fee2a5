# ============================================================================
# ir_drop.tcl: static IR drop of one level at SS
# ============================================================================

set level    $::env(DESIGN_NAME)
set odb_file $::env(IR_ODB)
set results  $::env(IR_RESULTS)
set work_dir [file dirname $results]
file mkdir $work_dir

set figures [dict create level $level database $odb_file]
set start    [clock seconds]

proc finish { status } {
  global figures results level start
  dict set figures runtime_s [expr {[clock seconds] - $start}]
  dict set figures status $status
  set file [open $results w]
  dict for {key value} $figures {
    puts $file [format "%-16s %s" $key $value]
  }
  close $file
  if { $status != "ok" } {
    puts "FAIL $level: $status"
    exit 1
  }
}

if { ![file readable $odb_file] } {
  finish "no database $odb_file"
}
set sdc_file [file rootname $odb_file].sdc
if { ![file readable $sdc_file] } {
  finish "no SDC $sdc_file beside the database"
}

# ---------------------------------------------------------------- design
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set supply $::env(WC_VOLTAGE)
dict set figures corner   slow
dict set figures supply_v $supply

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- resistance
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). The values are those of the extraction rules.
source $::env(LAYER_PARASITICS_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

set spef_file [file rootname $odb_file].spef
if { [file readable $spef_file] } {
  read_spef $spef_file
  dict set figures parasitics [file tail $spef_file]
} else {
  estimate_parasitics -placement
  dict set figures parasitics "placement estimate"
}

# ---------------------------------------------------------------- supply pins
# The analysis leaves out a cell whose supply pin has no net, without an
# error, so such a cell stops the run.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] } {
  finish "[llength $unconnected] supply pins without a net, such as [lrange $unconnected 0 2]"
}

# ---------------------------------------------------------------- power
# Cells draw their power at the flow's default activity. Macros get fixed
# figures in its place: 4 mW an SRAM, in a slice the whole slice's figure
# from its own run, and the sensor's 3 mA at the supply.
set sram_mw   4.0
set sensor_ma 3.0

set power    [sta::design_power [sta::cmd_scene]]
set logic_mw [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
set macro_mw 0.0
set watched  {}

proc macro_power { master_name milliwatts } {
  global block macro_mw watched
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      set macro_mw [expr {$macro_mw + $milliwatts}]
      lappend names [$inst getName]
    }
  }
  lappend watched {*}$names
  return $names
}

dict set figures logic_mw [format %.2f $logic_mw]
if { $level == "sf_slice" } {
  set srams [llength [macro_power fakeram_256x128 $sram_mw]]
  if { $srams != 8 } {
    finish "$srams fakeram_256x128 instances, 8 expected"
  }
  dict set figures sram_mw [format "%.2f (%d at %.1f)" $macro_mw $srams $sram_mw]
} else {
  if { ![info exists ::env(IR_SLICE_RESULTS)] || ![file readable $::env(IR_SLICE_RESULTS)] } {
    finish "no slice results to take the slice's power from"
  }
  set slice_mw ""
  set file [open $::env(IR_SLICE_RESULTS)]
  while { [gets $file line] >= 0 } {
    regexp {^power_mw\s+([0-9.]+)$} $line -> slice_mw
  }
  close $file
  if { $slice_mw == "" } {
    finish "no power_mw in $::env(IR_SLICE_RESULTS)"
  }
  set slices [llength [macro_power sf_slice $slice_mw]]
  if { $slices != 8 } {
    finish "$slices sf_slice instances, 8 expected"
  }
  set sensor_mw [expr {$sensor_ma * $supply}]
  set sensor [macro_power droop_sensor $sensor_mw]
  if { [llength $sensor] != 1 } {
    finish "[llength $sensor] droop_sensor instances, 1 expected"
  }
  dict set figures slice_mw  [format "%.2f (each of %d)" $slice_mw $slices]
  dict set figures sensor_mw [format "%.2f (%.1f mA)" $sensor_mw $sensor_ma]
}
set total_mw [expr {$logic_mw + $macro_mw}]
dict set figures power_mw [format %.2f $total_mw]

# ---------------------------------------------------------------- sources
# pdnsim feeds a net over all of its block pins whenever it has them and
# then ignores -source_type, so the real feed points are given as a source
# file (x, y, size, volts).
#
# A slice is fed where the cluster's M9 straps land on its M6 pins through
# via stacks, one strap of each rail every 10.8 um. Where the landings fall
# depends on the slice's column, so the worst of four phases counts. At the
# cluster each bump feeds the M9 straps under its pad at points 3 um apart
# (flow/sf_cluster/bumps.tcl), each given a 3 um square, so that the bump
# covers the straps along its pad.
proc source_file { net_name tag points size } {
  global work_dir supply
  set volts [expr {$net_name == "VDD" ? $supply : 0.0}]
  set name $work_dir/$net_name.$tag.vsrc
  set file [open $name w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, %.3f, %s" {*}$point $size $volts]
  }
  close $file
  return $name
}

proc landings { net_name phase } {
  global block dbu
  set pitch 10.8
  set points {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != "M6" } {
          continue
        }
        set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        for {set x $phase} {$x <= $x1} {set x [expr {$x + $pitch}]} {
          if { $x >= $x0 } {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  return $points
}

proc bumps { net_name } {
  set points {}
  set section ""
  set file [open $::env(IR_BUMPS)]
  while { [gets $file line] >= 0 } {
    regexp {^sources\.(\w+)} $line -> section
    if { $section == $net_name
         && [regexp {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y] } {
      lappend points [list $x $y]
    }
  }
  close $file
  return $points
}

foreach net_name {VDD VSS} {
  set sources($net_name) {}
}
if { $level == "sf_slice" } {
  foreach net_name {VDD VSS} {
    foreach phase {0.0 2.7 5.4 8.1} {
      set points [landings $net_name $phase]
      lappend sources($net_name) [source_file $net_name feed[llength $sources($net_name)] $points 1.6]
    }
  }
  dict set figures sources "M9 landings on the M6 pins every 10.8 um, worst of phases 0, 2.7, 5.4 and 8.1 um"
} else {
  if { ![info exists ::env(IR_BUMPS)] || ![file readable $::env(IR_BUMPS)] } {
    finish "no bump file"
  }
  foreach net_name {VDD VSS} {
    lappend sources($net_name) [source_file $net_name feed0 [bumps $net_name] 3.0]
  }
  dict set figures sources "bump feed points of [file tail $::env(IR_BUMPS)]"
}
foreach net_name {VDD VSS} {
  foreach name $sources($net_name) {
    # An empty source file crashes the analysis.
    if { [file size $name] == 0 } {
      finish "no $net_name feed points in [file tail $name]"
    }
  }
}

# ---------------------------------------------------------------- analysis
# Returns the worst drop in volts and the power that the analysis counted.
proc solve { net_name tag args } {
  global work_dir
  set command [list analyze_power_grid -net $net_name \
    -error_file $work_dir/$net_name.$tag.rpt -voltage_file $work_dir/$net_name.$tag.csv {*}$args]
  if { [catch {tee -variable report $command} message] } {
    finish "analyze_power_grid on $net_name ($tag): $message"
  }
  if { ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]
       || ![regexp {Total power\s*:\s*(\S+) W} $report -> watts] } {
    finish "no figures in the report of $net_name ($tag)"
  }
  return [list $drop [expr {$watts * 1e3}]]
}

# The worst drop at the given pins, read from a voltage file
proc pin_drop { net_name tag names } {
  global work_dir supply
  set names [string map {\\ {}} $names]
  set worst ""
  set seen [dict create]
  set file [open $work_dir/$net_name.$tag.csv]
  gets $file
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    if { $name ni $names || [lindex $fields 1] != $net_name } {
      continue
    }
    set volts [lindex $fields 5]
    set drop [expr {$net_name == "VDD" ? $supply - $volts : $volts}]
    if { $worst == "" || $drop > $worst } {
      set worst $drop
    }
    dict set seen $name 1
  }
  close $file
  foreach name $names {
    if { ![dict exists $seen $name] } {
      finish "$name has no $net_name pin in the grid"
    }
  }
  return $worst
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name {VDD VSS} {
  set worst 0.0
  set index 0
  foreach name $sources($net_name) {
    lassign [solve $net_name feed$index -vsrc $name] drop counted_mw
    if { abs($counted_mw - $total_mw) > 0.01 * $total_mw } {
      finish [format "analysis counted %.2f mW on %s, %.2f mW set" $counted_mw $net_name $total_mw]
    }
    if { $drop >= $worst } {
      set worst $drop
      set worst_feed feed$index
    }
    incr index
  }
  dict set figures ${net_name}_feed     $worst_feed
  dict set figures ${net_name}_drop_mv  [format %.2f [expr {$worst * 1e3}]]
  dict set figures ${net_name}_drop_pct [format %.3f [expr {100.0 * $worst / $supply}]]

  # Macro pins, which must all be on the grid
  set macro_drop [pin_drop $net_name $worst_feed $watched]
  dict set figures ${net_name}_macro_mv [format %.2f [expr {$macro_drop * 1e3}]]
  if { $level == "sf_cluster" } {
    set sensor_drop [pin_drop $net_name $worst_feed $sensor]
    dict set figures ${net_name}_sensor_mv [format %.2f [expr {$sensor_drop * 1e3}]]
  }

  # Fed over every pin shape, as sign-off feeds a level without sources
  lassign [solve $net_name pins -source_type FULL] pins_drop
  dict set figures ${net_name}_pins_mv [format %.2f [expr {$pins_drop * 1e3}]]
}

finish ok
