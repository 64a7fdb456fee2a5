# ============================================================================
# scan_enable_low.tcl: hold one scan flop's enable low
# ============================================================================

# The chain still traces through the flop, but in shift it captures its
# functional input, so only the simulation can see the fault.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend names [$inst getName]
  }
}
if { [llength $names] == 0 } {
  puts "No scan flop in [$block getName]"
  exit 1
}
set flop [$block findInst [lindex [lsort $names] [expr { [llength $names] / 2 }]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_enable_tie]
set low [odb::dbNet_create $block case_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "SE of [$flop getName] held low"
write_db $::env(CASE_OUT)
