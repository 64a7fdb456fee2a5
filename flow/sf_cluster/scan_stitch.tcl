# ============================================================================
# scan_stitch.tcl: top scan chains by location after global placement
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# The library's scan_stitch numbers its chains from 0, and the top's own
# chains are 32 to 35, so its loop is repeated here with that offset. The
# strip order, port tracing and tail rule are the library's.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
}
set total [llength $flops]
if { $total < $::scan_chains } {
  utl::error FLW 937 "Only $total scan flops for $::scan_chains chains"
}

set flops [lsort -real -index 1 $flops]
set lengths {}
for { set chain 0 } { $chain < $::scan_chains } { incr chain } {
  set first [expr { $chain * $total / $::scan_chains }]
  set last [expr { ($chain + 1) * $total / $::scan_chains - 1 }]
  set order [scan_strip_order [lrange $flops $first $last] 5.4]
  set port [expr { $::scan_first_chain + $chain }]

  # The chain runs towards its scan_out pin. Ending wherever the strips
  # ended left chain 35's last flop 400 um from its pin (-248 ps in run C3).
  set pin [[lindex [[$block findBTerm [format $::scan_out_format $port]] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set pin_y [ord::dbu_to_microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  set head [lindex $order 0]
  set end [lindex $order end]
  if { abs([lindex $head 1] - $pin_x) + abs([lindex $head 2] - $pin_y) <
       abs([lindex $end 1] - $pin_x) + abs([lindex $end 2] - $pin_y) } {
    set order [lreverse $order]
  }

  set tail [expr { [llength $order] - 1 }]
  while { $tail >= 0 && [scan_name_matches [[lindex $order $tail 0] getName] $::scan_tail_exclude] } {
    incr tail -1
  }
  if { $tail < 0 } {
    utl::error FLW 938 "Chain [expr { $::scan_first_chain + $chain }] has no flop that may end it"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set previous [scan_in_net [format $::scan_in_format $port]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous
    }
  }
  scan_out_connect [format $::scan_out_format $port] $previous {*}[[lindex $order end 0] getLocation]
  lappend lengths [llength $order]
}
utl::info FLW 939 "Scan stitch: $total flops in chains $::scan_first_chain to [expr { $::scan_first_chain + $::scan_chains - 1 }] of [join $lengths {, }]."

global_connect
estimate_parasitics -placement
