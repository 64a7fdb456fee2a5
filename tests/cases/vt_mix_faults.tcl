# ============================================================================
# vt_mix_faults.tcl: slice copies with too much SLVT or no flavour
# ============================================================================

read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# slvt: every cell with an SLVT twin is swapped to it
if { $::env(CASE_FAULT) == "slvt" } {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] } {
      set twin [$db findMaster ${stem}SL]
      if { $twin != "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
  }
  puts "$swapped cells swapped to SLVT"
}

# flavour: one logic cell of a master without a Vt suffix
if { $::env(CASE_FAULT) == "flavour" } {
  set model [$db findMaster INVx1_ASAP7_75t_R]
  set master [odb::dbMaster_create [$model getLib] INVx1_ASAP7_75t]
  $master setType CORE
  $master setWidth [$model getWidth]
  $master setHeight [$model getHeight]
  odb::dbMTerm_create $master A INPUT SIGNAL
  odb::dbMTerm_create $master Y OUTPUT SIGNAL
  $master setFrozen
  odb::dbInst_create $block $master case_no_flavour
  puts "Cell case_no_flavour of master INVx1_ASAP7_75t added"
}
write_db $::env(CASE_OUT)
