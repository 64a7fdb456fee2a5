# ============================================================================
# boundary.tcl: a buffer beside every signal pin of the slices
# ============================================================================

# The slice is closed with a BUFx2 driving each input and 10 fF on each
# output. Flat timing of run C3 found 2.2 ns slews on request bits that one
# wire of about 12 kOhm took to four slices, so every slice pin gets a buffer
# of its own just outside the slice, on the spine side, and repair then
# drives the wire up to that buffer. Marked dont_touch, they stopped repair
# from buffering the nets that feed them (RSZ-3006), so they are not.
source $::env(FLOW_BLOCK)/setup.tcl

set db [ord::get_db]
set block $cluster::block
set dbu $cluster::dbu
set input_master [$db findMaster BUFx4f_ASAP7_75t_L]
set output_master [$db findMaster BUFx4f_ASAP7_75t_L]
set spine_y [expr { round(($cluster::spine_lo + $cluster::spine_hi) / 2.0 * $dbu) }]
set offset [expr { round(1.5 * $dbu) }]

# The clock pins stay on the tree, which balances them to the slices'
# insertion delay.
set clock_net [[$block findBTerm clk] getNet]

set inputs 0
set outputs 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sf_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || $net == $clock_net || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set y [expr { $y < $spine_y ? $y + $offset : $y - $offset }]
    set name [$inst getName]_[regsub -all {[\[\]]} $pin_name _]
    set new_net [odb::dbNet_create $block ${name}_pin]

    if { [$iterm isInputSignal] } {
      set buffer [odb::dbInst_create $block $input_master ${name}_in_buffer]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      incr inputs
    } else {
      set buffer [odb::dbInst_create $block $output_master ${name}_out_buffer]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm Y] connect $net
      incr outputs
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect
utl::info FLW 959 "Slice boundary: $inputs input and $outputs output buffers."
