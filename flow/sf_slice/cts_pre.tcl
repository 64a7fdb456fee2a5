# ============================================================================
# cts_pre.tcl: clock gates split and the slice's clock tree built
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------------------
# Tree levels
# ---------------------------------------------------------------------------

# The tree from the clock pin: a root buffer above the pin, trunk buffers
# for eighths of the slice, region buffers, and at the bottom the clock gates
# and the leaf buffers of the free registers. Every register is four cells
# from the pin, so its latency is the same few stages everywhere. The tree builder's H-tree reached every gate through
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

  set regions [clock_drive_groups \
    [clock_split_parts [concat $gates $leaves] $region_pins $region_span] \
    BUFx24_ASAP7_75t_L clock_region]
  set trunks [clock_drive_groups [clock_split_parts $regions [expr { ([llength $regions] + 7) / 8 }] 1e6] \
    BUFx24_ASAP7_75t_L clock_trunk]

  # The two SRAMs of a pin channel share a leaf buffer at the channel's
  # mouth, driven by the nearest trunk buffer, so that they are clocked a
  # level ahead of the registers and their long channel wire does not make
  # them late against the registers that write them.
  set macro_leaves [clock_drive_groups [clock_split_parts $macros 2 30.0] \
    BUFx12f_ASAP7_75t_L clock_macro]
  foreach input $macro_leaves {
    lassign [[$input getInst] getLocation] x y
    set nearest ""
    set best 1e18
    foreach trunk $trunks {
      lassign [[$trunk getInst] getLocation] tx ty
      set distance [expr { abs($tx - $x) + abs($ty - $y) }]
      if { $distance < $best } {
        set best $distance
        set nearest $trunk
      }
    }
    set trunk_net [[[$nearest getInst] findITerm Y] getNet]
    set source [$input getNet]
    $input disconnect
    $input connect $trunk_net
    if { [llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0 } {
      odb::dbNet_destroy $source
    }
  }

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

# A gate copy drives at most 16 registers in 25 um directly. Copies of 24
# registers in 30 um gave 66.5 ps of clock slew at TT on 44 pins (run S10).
clock_split_gates 16 25.0 ICGx5_ASAP7_75t_R

# Region buffers drive up to 40 gates and leaf buffers in 80 um
clock_build_tree clk 24 30.0 40 80.0
global_connect

# The root and trunk nets cross up to 100 um of the slice, and their wire
# took 55 to 65 ps of the 255 ps latency at minimum width (run S10). They are
# routed at the widest width of each layer's width table below 0.2 um, with
# the spacing that the table gives wires over 0.024 um.
create_ndr -name clock_wide -width {M4 0.12 M5 0.12 M6 0.16} -spacing {M4 0.072 M5 0.072 M6 0.072}
foreach clock_net [[ord::get_db_block] getNets] {
  if { [regexp {^clock_(root|trunk)_[0-9]+$} [$clock_net getName]] } {
    assign_ndr -ndr clock_wide -net [$clock_net getName]
  }
}

# The SRAMs are on the tree already, so the clock tree stage puts none back.
set ::clock_macro_roots {}
