# ============================================================================
# scan_swap_si.tcl: swap the scan inputs of two neighbouring flops
# ============================================================================

# Flop A drives the SI of flop B directly. After the swap A reads its own
# QN, so it leaves the chain as a loop of one, and B takes A's place.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set input [[$inst findITerm SI] getNet]
  if { $output == "NULL" || $input == "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [$iterm getInst] != $inst } {
      set next [$iterm getInst]
      [$inst findITerm SI] disconnect
      [$next findITerm SI] disconnect
      [$inst findITerm SI] connect $output
      [$next findITerm SI] connect $input
      puts "Swapped SI of [$inst getName] and [$next getName]"
      set swapped 1
      break
    }
  }
  if { $swapped } {
    break
  }
}
if { !$swapped } {
  puts "No flop drives the SI of another directly"
  exit 1
}
write_db $::env(CASE_OUT)
