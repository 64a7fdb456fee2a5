# ============================================================================
# keepout_signal_wire.tcl: one signal wire in the sensor's halo
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set sensors {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "droop_sensor" } {
    lappend sensors $inst
  }
}
if { [llength $sensors] != 1 } {
  puts "CASE ERROR: [llength $sensors] sensors in $::env(CASE_IN)"
  exit 1
}
set sensor [lindex $sensors 0]
set box [$sensor getBBox]

# A plain signal net that neither touches the sensor nor has wires yet
set pin_nets {}
foreach iterm [$sensor getITerms] {
  lappend pin_nets [$iterm getNet]
}
set chosen NULL
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] == "NULL" && [llength [$net getSWires]] == 0
       && [llength [$net getITerms]] >= 2 && [lsearch -exact $pin_nets $net] < 0 } {
    set chosen $net
    break
  }
}
if { $chosen == "NULL" } {
  puts "CASE ERROR: no unrouted signal net in $::env(CASE_IN)"
  exit 1
}

# M5 segment in the east halo, 2.5 um from the sensor, along its whole height
set x [expr { [$box xMax] + [ord::microns_to_dbu 2.5] }]
set wire [odb::dbWire_create $chosen]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x [$box yMin]
$encoder addPoint $x [$box yMax]
$encoder end
puts "M5 wire of [$chosen getName] at x [ord::dbu_to_microns $x] um, y [ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$box yMax]] um"
write_db $::env(CASE_OUT)
