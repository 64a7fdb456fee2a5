# ============================================================================
# report.tcl: stage figures and worst paths
# ============================================================================

proc report_area_figures { } {
  set block [ord::get_db_block]
  set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 \
    macros 0 macro_area 0.0 flops 0 scan_flops 0 clock_gates 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
      dict incr figures macros
      dict set figures macro_area [expr { [dict get $figures macro_area] + $area }]
    } elseif { [string match "TAPCELL*" $name] } {
      dict incr figures taps
      dict set figures tap_area [expr { [dict get $figures tap_area] + $area }]
    } elseif { ![regexp {^(FILLER|DECAP)} $name] } {
      dict incr figures cells
      dict set figures cell_area [expr { [dict get $figures cell_area] + $area }]
      if { [regexp {^(DFF|SDF)} $name] } {
        dict incr figures flops
      }
      if { [string match "SDF*" $name] } {
        dict incr figures scan_flops
      }
      if { [string match "ICG*" $name] } {
        dict incr figures clock_gates
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  dict set figures core_area $core_area
  dict set figures utilization [expr { 100.0 * ([dict get $figures cell_area] \
    + [dict get $figures tap_area] + [dict get $figures macro_area]) / $core_area }]
  return $figures
}

# Writes REPORTS_DIR/STAGE_figures.rpt and STAGE_paths.rpt, and prints the
# figures to the log.
proc report_figures { stage {paths 20} } {
  set figures [report_area_figures]
  set mix [vt_mix]
  set lines {}
  lappend lines [format "%-22s %s" stage $stage]
  lappend lines [format "%-22s %d" cells [dict get $figures cells]]
  lappend lines [format "%-22s %.1f" cell_area_um2 [dict get $figures cell_area]]
  lappend lines [format "%-22s %d" taps [dict get $figures taps]]
  lappend lines [format "%-22s %d" macros [dict get $figures macros]]
  lappend lines [format "%-22s %.1f" macro_area_um2 [dict get $figures macro_area]]
  lappend lines [format "%-22s %.1f" core_area_um2 [dict get $figures core_area]]
  lappend lines [format "%-22s %.1f" utilization_pct [dict get $figures utilization]]
  lappend lines [format "%-22s %d" flops [dict get $figures flops]]
  lappend lines [format "%-22s %d" scan_flops [dict get $figures scan_flops]]
  lappend lines [format "%-22s %d" clock_gates [dict get $figures clock_gates]]
  foreach vt {R L SL} {
    lappend lines [format "%-22s %d (%.1f%%)" vt_$vt [dict get $mix $vt] [vt_share $mix $vt]]
  }
  lappend lines [format "%-22s %.1f" setup_wns_ps [worst_slack -max]]
  lappend lines [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
  lappend lines [format "%-22s %d" setup_violations [sta::endpoint_violation_count max]]
  lappend lines [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
  lappend lines [format "%-22s %d" hold_violations [sta::endpoint_violation_count min]]

  set text [join $lines "\n"]
  puts $text
  set file [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
  puts $file $text
  close $file

  set path_file $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -format end > $path_file
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 >> $path_file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $path_file
}
