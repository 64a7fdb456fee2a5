# ============================================================================
# vt.tcl: threshold-voltage mix of the standard cells
# ============================================================================

# Counts logic cells by the Vt suffix of their master (_R, _L, _SL). Taps,
# fillers and decaps are left out.
proc vt_mix { } {
  set mix [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
      dict incr mix $vt
    }
  }
  return $mix
}

proc vt_share { mix vt } {
  set total [expr { [dict get $mix R] + [dict get $mix L] + [dict get $mix SL] }]
  if { $total == 0 } {
    return 0.0
  }
  expr { 100.0 * [dict get $mix $vt] / $total }
}

# Keeps a Vt out of the stage that calls this, on top of DONT_USE_CELLS.
proc vt_exclude { vt } {
  set_dont_use [get_lib_cells */*_ASAP7_75t_$vt]
}
