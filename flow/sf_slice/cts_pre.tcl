# ============================================================================
# cts_pre.tcl: clock gates split and the slice's clock tree built
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------------------
# Tree levels
# ---------------------------------------------------------------------------

# The tree from the clock pin: a root buffer above the pin, trunk buffers
# for eighths of the slice, region buffers, and at the bottom the clock gates and
# the leaf buffers of the free registers and of the SRAMs.
# Every register is four cells from the pin, so its latency is the same
# few stages everywhere. The tree builder's H-tree reached every gate through
# five buffers. With four trunks each trunk net carried 70 fF and took
# 90 ps, so there are eight.
proc clock_build_tree { clock leaf_sinks leaf_span region_pins region_span } {
  set block [ord::get_db_block]
  set net [$block findNet $clock]

  set free {}
  set gates {}
  set macros {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master getType] == "BLOCK" } {
      lappend macros $iterm
    } elseif { [string match "ICG*" [$master getName]] } {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  set leaves [clock_drive_groups [clock_split_parts $free $leaf_sinks $leaf_span] \
    BUFx4_ASAP7_75t_L clock_leaf]

  # The two SRAMs of a pin channel share a leaf buffer at the channel's
  # mouth, at the same depth as the registers that they talk to.
  lappend leaves {*}[clock_drive_groups [clock_split_parts $macros 2 30.0] \
    BUFx12f_ASAP7_75t_L clock_macro]

  set regions [clock_drive_groups \
    [clock_split_parts [concat $gates $leaves] $region_pins $region_span] \
    BUFx24_ASAP7_75t_L clock_region]
  set trunks [clock_drive_groups [clock_split_parts $regions [expr { ([llength $regions] + 7) / 8 }] 1e6] \
    BUFx24_ASAP7_75t_L clock_trunk]

  set root [clock_drive_groups [list $trunks] BUFx24_ASAP7_75t_L clock_root]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  set root_inst [[lindex $root 0] getInst]
  $root_inst setLocation [$box xMin] [expr { [$box yMax] + [ord::microns_to_dbu 2.0] }]

  utl::info FLW 957 "Clock tree: [llength $leaves] leaf buffers, [llength $gates] gates,\
    [llength $regions] region and [llength $trunks] trunk buffers."
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# A gate copy drives at most 24 registers in 30 um directly, about 20 fF,
# which ICGx5 drives in about 55 ps at SS with a 70 ps slew.
clock_split_gates 24 30.0 ICGx5_ASAP7_75t_R

# Region buffers drive up to 40 gates and leaf buffers in 80 um
clock_build_tree clk 24 30.0 40 80.0
global_connect

# The SRAMs are on the tree already, so the clock tree stage puts none back.
set ::clock_macro_roots {}
