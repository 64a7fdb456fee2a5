# ============================================================================
# check_floorplan.tcl: floorplan and scan targets of a placed level
# ============================================================================
#
# openroad -exit -no_splash scripts/check_floorplan.tcl with env:
#   CHECK_LEVEL      sf_slice or sf_cluster
#   CHECK_ODB        placed database, or the routed one of the cluster
#   CHECK_SYNTH_ODB  synthesized netlist, whose cells and macros over the
#                    placed core give the starting utilization (as ORFS's
#                    CORE_UTILIZATION counts it, before scan and repair)
#   CHECK_CONFIG     the block's ORFS config.mk
# Every failed or unreadable item prints FAIL and the script exits 1.

set failures 0
set checked 0

proc fail { item text } {
  global failures checked
  incr failures
  incr checked
  puts "FAIL $item: $text"
}

proc pass { item text } {
  global checked
  incr checked
  puts "PASS $item: $text"
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

set level [need CHECK_LEVEL]
set odb_file [need CHECK_ODB]
set synth_file [need CHECK_SYNTH_ODB]
set config_file [need CHECK_CONFIG]
foreach file [list $odb_file $synth_file $config_file] {
  if { ![file readable $file] } {
    puts "FAIL setup: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings [dict create]
set stream [open $config_file]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream

proc setting { key } {
  global settings
  if { ![dict exists $settings $key] } {
    return ""
  }
  return [dict get $settings $key]
}

if { $level == "sf_slice" } {
  set top_layer M6
} else {
  set top_layer M7
}
if { [setting MAX_ROUTING_LAYER] == $top_layer } {
  pass routing_layer "MAX_ROUTING_LAYER is $top_layer"
} else {
  fail routing_layer "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
}


read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc is_physical_only { master } {
  set type [$master getType]
  return [expr { [$master isFiller] || $type == "CORE_WELLTAP" || $type == "ENDCAP" }]
}

proc masters_named { block name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $name } {
      lappend found $inst
    }
  }
  return $found
}

# Parts of the rectangles {x0 y0 x1 y1} that a rectangle cut leaves
proc subtract_rect { rects cut } {
  lassign $cut cx0 cy0 cx1 cy1
  set left {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0 } {
      lappend left $rect
      continue
    }
    set low [expr { max($y0, $cy0) }]
    set high [expr { min($y1, $cy1) }]
    if { $cy0 > $y0 } {
      lappend left [list $x0 $y0 $x1 $cy0]
    }
    if { $cy1 < $y1 } {
      lappend left [list $x0 $cy1 $x1 $y1]
    }
    if { $cx0 > $x0 } {
      lappend left [list $x0 $low $cx0 $high]
    }
    if { $cx1 < $x1 } {
      lappend left [list $cx1 $low $x1 $high]
    }
  }
  return $left
}

proc box_text { x0 y0 x1 y1 } {
  return [format "(%.3f, %.3f)-(%.3f, %.3f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Layer and box of a wire or via shape that lies in the sensor's keep-out,
# or nothing. A block via is named by a dbShape's getVia or a dbSBox's
# getBlockVia.
proc keepout_hit { shape via_method } {
  global keep_x0 keep_y0 keep_x1 keep_y1
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  if { $x1 <= $keep_x0 || $x0 >= $keep_x1 || $y1 <= $keep_y0 || $y0 >= $keep_y1 } {
    return ""
  }
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      set via [$shape $via_method]
    }
    set layer_name [$via getName]
  } else {
    set layer_name [[$shape getTechLayer] getName]
  }
  return "$layer_name [box_text $x0 $y0 $x1 $y1]"
}

proc by_x { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}

# Side of the die that a port's pins lie on, or "inside"
proc pin_side { bterm die } {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == [$die yMin] } {
        lappend sides south
      } elseif { [$box yMax] == [$die yMax] } {
        lappend sides north
      } elseif { [$box xMin] == [$die xMin] } {
        lappend sides west
      } elseif { [$box xMax] == [$die xMax] } {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_layers { bterm } {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc check_pin_sides { block die patterns side item } {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set match 1
      }
    }
    if { !$match || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr count
    if { [pin_side $bterm $die] != $side } {
      lappend wrong "$name ([pin_side $bterm $die])"
    }
  }
  if { $count == 0 } {
    fail $item "no port matches $patterns"
  } elseif { [llength $wrong] > 0 } {
    fail $item "[llength $wrong] of $count ports off the $side edge: [lrange $wrong 0 5]"
  } else {
    pass $item "$count ports on the $side edge"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a chain from its input port through SI pins and QN outputs to an
# output port. Repair buffers and inverters may lie between flops, and a
# buffer on a QN net may also feed functional loads, so every buffer branch
# is searched for the next SI pin or scan output.
proc next_link { net depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
      return [list flop [$iterm getInst]]
    }
  }
  if { $depth >= 24 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]] } {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        set found [next_link [$out getNet] [expr { $depth + 1 }]]
        if { [llength $found] } {
          return $found
        }
      }
    }
  }
  return {}
}

proc trace_chain { block port_in } {
  set flops {}
  set bterm [$block findBTerm $port_in]
  if { $bterm == "NULL" } {
    return [list error "no port $port_in"]
  }
  set net [$bterm getNet]
  while { $net != "NULL" && [llength $flops] < 100000 } {
    set link [next_link $net 0]
    if { [llength $link] == 0 } {
      break
    }
    if { [lindex $link 0] == "port" } {
      return [list end [lindex $link 1] $flops]
    }
    set inst [lindex $link 1]
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  return [list error "chain from $port_in ends after [llength $flops] flops without a scan_out port"]
}

proc check_chains { block first count } {
  set chained [dict create]
  set lengths {}
  for { set index $first } { $index < $first + $count } { incr index } {
    set result [trace_chain $block "scan_in\[$index\]"]
    if { [lindex $result 0] == "error" } {
      fail chain_$index [lindex $result 1]
      continue
    }
    set flops [lindex $result 2]
    set out [lindex $result 1]
    if { $out != "scan_out\[$index\]" } {
      fail chain_$index "scan_in\[$index\] ends at $out"
    }
    if { [llength $flops] == 0 } {
      fail chain_$index "no flop on the chain"
      continue
    }
    if { [regexp {stage1} [lindex $flops end]] } {
      fail chain_$index "ends on a synchronizer's first stage [lindex $flops end]"
    }
    foreach flop $flops {
      dict incr chained $flop
    }
    lappend lengths [llength $flops]
  }
  set scan_flops 0
  set loose {}
  set twice {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
      if { ![dict exists $chained [$inst getName]] } {
        lappend loose [$inst getName]
      } elseif { [dict get $chained [$inst getName]] > 1 } {
        lappend twice [$inst getName]
      }
    }
  }
  if { [llength $lengths] == $count } {
    pass chains "$count chains, lengths [join $lengths { }]"
  }
  if { [llength $loose] > 0 } {
    fail chains "[llength $loose] of $scan_flops scan flops on no chain: [lrange $loose 0 4]"
  } elseif { [llength $twice] > 0 } {
    fail chains "[llength $twice] scan flops on two chains"
  } elseif { $scan_flops > 0 } {
    pass chain_cover "all $scan_flops scan flops on exactly one chain"
  }

  # Plain flops left after the swap: only asynchronous-reset cells and
  # synchronizer stages may stay out of scan
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match DFFHQN* $name] && ![regexp {stage[12]} [$inst getName]] } {
      lappend plain [$inst getName]
    }
  }
  if { [llength $plain] > 0 } {
    fail scan_swap "[llength $plain] plain flops not swapped: [lrange $plain 0 4]"
  } else {
    pass scan_swap "no plain flop outside the synchronizers"
  }
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set used 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $used / $core_area }]

if { $level == "sf_slice" } {

  # --------------------------------------------------------------------------
  # Slice
  # --------------------------------------------------------------------------

  if { [near $utilization 56.0 1.0] } {
    pass utilization [format "starting utilization %.1f%% (target 56%%)" $utilization]
  } else {
    fail utilization [format "starting utilization %.1f%%, target 56%% within 1 point" $utilization]
  }

  set width [um [$core dx]]
  if { $width >= 198.144 && $width <= 199.0 } {
    pass core_width [format "core %.3f um wide (four SRAM pairs need 198.144)" $width]
  } else {
    fail core_width [format "core %.3f um wide, four SRAM pairs need 198.144 to 199" $width]
  }
  set rows [llength [$block getRows]]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set core_rows [expr { round([um [$core dy]] / $row_height) }]
  if { $core_rows % 2 == 0 } {
    pass core_rows "core height is $core_rows rows, an even count"
  } else {
    fail core_rows "core height is $core_rows rows, not an even count"
  }

  set srams [lsort -command by_x [masters_named $block fakeram_256x128]]
  if { [llength $srams] != 8 } {
    fail srams "[llength $srams] SRAMs, expected 8"
  } else {
    set orients {}
    set tops {}
    foreach sram $srams {
      lappend orients [$sram getOrient]
      lappend tops [[$sram getBBox] yMax]
    }
    set top [lsort -unique $tops]
    if { [llength $top] == 1 && [$core yMax] - $top >= 0 && [$core yMax] - $top < [ord::microns_to_dbu 0.048] } {
      pass sram_row "eight SRAMs in one row along the north edge of the core"
    } else {
      fail sram_row "SRAM tops [lsort -unique $tops] are not all at the core's north edge"
    }
    set off_track {}
    foreach sram $srams {
      if { [[$sram getBBox] yMin] % [ord::microns_to_dbu 0.048] != 0 } {
        lappend off_track [$sram getName]
      }
    }
    if { $off_track == {} } {
      pass sram_track "SRAM origins on the 0.048 um M4 track grid, pins on tracks"
    } else {
      fail sram_track "SRAMs off the M4 track grid: $off_track"
    }
    if { $orients == {MY R0 MY R0 MY R0 MY R0} } {
      pass sram_orient "SRAMs face in pairs (MY, R0)"
    } else {
      fail sram_orient "orientations $orients, expected four MY, R0 pairs"
    }
    set gaps {}
    for { set index 0 } { $index < 7 } { incr index } {
      set left [[lindex $srams $index] getBBox]
      set right [[lindex $srams [expr { $index + 1 }]] getBBox]
      lappend gaps [format %.2f [um [expr { [$right xMin] - [$left xMax] }]]]
    }
    set channels [list [lindex $gaps 0] [lindex $gaps 2] [lindex $gaps 4] [lindex $gaps 6]]
    set backs [list [lindex $gaps 1] [lindex $gaps 3] [lindex $gaps 5]]
    set good 1
    foreach gap $channels {
      if { ![near $gap 16.1 0.1] } {
        set good 0
      }
    }
    foreach gap $backs {
      if { ![near $gap 0.0 0.1] } {
        set good 0
      }
    }
    if { $good } {
      pass sram_channels "pin channels $channels um, pairs abut"
    } else {
      fail sram_channels "gaps $gaps um, expected 16.1 um channels between abutting pairs"
    }
  }

  check_pin_sides $block $die {*} south pin_side
  set off_layer {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [pin_layers $bterm] != "M5" } {
      lappend off_layer [$bterm getName]
    }
  }
  if { [llength $off_layer] == 0 } {
    pass pin_layer "every signal pin on M5"
  } else {
    fail pin_layer "[llength $off_layer] pins off M5: [lrange $off_layer 0 4]"
  }
  set clock [$block findBTerm clk]
  if { $clock == "NULL" } {
    fail clock_pin "no clk port"
  } else {
    set box [[lindex [$clock getBPins] 0] getBBox]
    set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
    if { abs(([$box xMin] + [$box xMax]) / 2 - $middle) <= [ord::microns_to_dbu 10.0] } {
      pass clock_pin "clk within 10 um of the south edge's middle"
    } else {
      fail clock_pin "clk [format %.1f [um [$box xMin]]] um from the west, not at the middle"
    }
  }

  check_chains $block 0 4

} else {

  # --------------------------------------------------------------------------
  # Cluster
  # --------------------------------------------------------------------------

  pass utilization [format "placed cells and macros %.1f%% of the core" $utilization]

  set aspect [expr { double([$die dx]) / [$die dy] }]
  if { $aspect >= 1.9 && $aspect <= 2.3 } {
    pass aspect [format "die %.1f x %.1f um, %.2f to 1" [um [$die dx]] [um [$die dy]] $aspect]
  } else {
    fail aspect [format "die aspect %.2f to 1, target about 2 to 1" $aspect]
  }

  set slices [masters_named $block sf_slice]
  if { [llength $slices] != 8 } {
    fail slices "[llength $slices] slices, expected 8"
  } else {
    set rows [dict create]
    foreach slice $slices {
      dict lappend rows [[$slice getBBox] yMin] $slice
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if { [llength $row_keys] != 2 } {
      fail slice_rows "slices stand in [llength $row_keys] rows, expected 2"
    } else {
      set south [lsort -command by_x [dict get $rows [lindex $row_keys 0]]]
      set north [lsort -command by_x [dict get $rows [lindex $row_keys 1]]]
      set orient_ok 1
      foreach slice $north {
        if { [$slice getOrient] != "R0" } {
          set orient_ok 0
        }
      }
      foreach slice $south {
        if { [$slice getOrient] != "MX" } {
          set orient_ok 0
        }
      }
      if { [llength $north] == 4 && [llength $south] == 4 && $orient_ok } {
        pass slice_orient "north row R0, south row MX, four each"
      } else {
        fail slice_orient "rows of [llength $north] and [llength $south], orientations not R0 north and MX south"
      }
      set widest 0.0
      foreach row [list $north $south] {
        for { set index 0 } { $index < [llength $row] - 1 } { incr index } {
          set right [[lindex $row [expr { $index + 1 }]] getBBox]
          set left [[lindex $row $index] getBBox]
          set gap [um [expr { [$right xMin] - [$left xMax] }]]
          set widest [expr { max($widest, $gap) }]
        }
      }
      if { $widest <= 8.0 } {
        pass channels [format "widest channel between slices %.2f um (at most 8)" $widest]
      } else {
        fail channels [format "channel of %.2f um between slices, more than 8" $widest]
      }
      set spine_low [[[lindex $south 0] getBBox] yMax]
      set spine_high [[[lindex $north 0] getBBox] yMin]
      set spine [um [expr { $spine_high - $spine_low }]]
      if { [near $spine 64.0 1.0] } {
        pass spine [format "spine %.2f um tall" $spine]
      } else {
        fail spine [format "spine %.2f um tall, planned 64" $spine]
      }

      set sensors [masters_named $block droop_sensor]
      if { [llength $sensors] != 1 } {
        fail sensor "[llength $sensors] sensors, expected 1"
      } else {
        set sensor [[lindex $sensors 0] getBBox]
        set centre_x [expr { ([$sensor xMin] + [$sensor xMax]) / 2 }]
        set centre_y [expr { ([$sensor yMin] + [$sensor yMax]) / 2 }]
        set die_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
        set spine_y [expr { ($spine_low + $spine_high) / 2 }]
        if { abs($centre_x - $die_x) <= [ord::microns_to_dbu 1.0] && abs($centre_y - $spine_y) <= [ord::microns_to_dbu 1.0] } {
          pass sensor_place "sensor at the middle of the spine"
        } else {
          fail sensor_place "sensor centre [format %.1f %.1f [um $centre_x] [um $centre_y]] um, spine middle [format %.1f %.1f [um $die_x] [um $spine_y]]"
        }
        set halo [ord::microns_to_dbu 5.0]
        set keep_x0 [expr { [$sensor xMin] - $halo }]
        set keep_y0 [expr { [$sensor yMin] - $halo }]
        set keep_x1 [expr { [$sensor xMax] + $halo }]
        set keep_y1 [expr { [$sensor yMax] + $halo }]
        set intruders {}
        foreach inst [$block getInsts] {
          set master [$inst getMaster]
          if { [$master isBlock] } {
            continue
          }
          set box [$inst getBBox]
          if { [$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1 } {
            lappend intruders [$inst getName]
          }
        }
        if { [llength $intruders] == 0 } {
          pass keepout "no cell in the sensor's 5 um halo"
        } else {
          fail keepout "[llength $intruders] cells in the sensor's halo: [lrange $intruders 0 4]"
        }
        # Routing blockage over the keep-out. Only block obstructions count:
        # the sensor's own OBS stops at its edge and leaves the halo open.
        set sensor_inst [lindex $sensors 0]
        set pin_edge [$sensor xMin]
        foreach iterm [$sensor_inst getITerms] {
          if { [$iterm getSigType] in {POWER GROUND} } {
            continue
          }
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
              if { [[$geometry getTechLayer] getName] == "M4" } {
                set pin_edge [expr { max($pin_edge, [[$iterm getBBox] xMax]) }]
              }
            }
          }
        }
        set keepout_box [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
        set pin_strip [list $keep_x0 [$sensor yMin] $pin_edge [$sensor yMax]]

        set obstructions [dict create]
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          set layer [$box getTechLayer]
          if { $layer == "NULL" || [$obstruction isFillObstruction] || [$obstruction isSlotObstruction] } {
            continue
          }
          dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set open {}
        foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
          set uncovered [list $keepout_box]
          if { $layer_name == "M4" } {
            set uncovered [subtract_rect $uncovered $pin_strip]
          }
          if { [dict exists $obstructions $layer_name] } {
            foreach rect [dict get $obstructions $layer_name] {
              set uncovered [subtract_rect $uncovered $rect]
            }
          }
          if { [llength $uncovered] == 0 } {
            continue
          }
          set area 0.0
          lassign [lindex $uncovered 0] x0 y0 x1 y1
          foreach rect $uncovered {
            lassign $rect left bottom right top
            set area [expr { $area + [um [expr { $right - $left }]] * [um [expr { $top - $bottom }]] }]
            set x0 [expr { min($x0, $left) }]
            set y0 [expr { min($y0, $bottom) }]
            set x1 [expr { max($x1, $right) }]
            set y1 [expr { max($y1, $top) }]
          }
          lappend open [format "%s %.2f um2 open within %s" $layer_name $area [box_text $x0 $y0 $x1 $y1]]
        }
        if { [llength $open] == 0 } {
          pass sensor_blockage [format "block obstructions cover the %.1f x %.1f um keep-out on M1 to M7, except the %.2f x %.2f um pin strip on M4" \
            [um [expr { $keep_x1 - $keep_x0 }]] [um [expr { $keep_y1 - $keep_y0 }]] \
            [um [expr { $pin_edge - $keep_x0 }]] [um [$sensor getDY]]]
        } else {
          fail sensor_blockage "keep-out not blocked for routing on [join $open {; }]"
        }

        # Routed signal and clock shapes in the keep-out. Supplies and the
        # sensor's own pin nets may enter it.
        set pin_nets [dict create]
        foreach iterm [$sensor_inst getITerms] {
          if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
            dict set pin_nets [[$iterm getNet] getName] 1
          }
        }
        set routed 0
        set pin_shapes 0
        set intruders 0
        set intruder_nets [dict create]
        set path_iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        foreach net [$block getNets] {
          if { [$net getSigType] in {POWER GROUND} } {
            continue
          }
          set hits {}
          set wire [$net getWire]
          if { $wire != "NULL" } {
            $path_iterator begin $wire
            while { [$path_iterator getNextPath $path] } {
              while { [$path_iterator getNextShape $path_shape] } {
                incr routed
                set hit [keepout_hit [$path_shape cget -shape] getVia]
                if { $hit != "" } {
                  lappend hits $hit
                }
              }
            }
          }
          foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
              incr routed
              set hit [keepout_hit $sbox getBlockVia]
              if { $hit != "" } {
                lappend hits $hit
              }
            }
          }
          if { [llength $hits] == 0 } {
            continue
          }
          if { [dict exists $pin_nets [$net getName]] } {
            incr pin_shapes [llength $hits]
          } else {
            incr intruders [llength $hits]
            dict set intruder_nets [$net getName] "[$net getName] [lindex $hits 0]"
          }
        }
        if { $routed == 0 } {
          pass keepout_wires "no routed signal or clock shapes exist yet (database not routed), so none lies in the keep-out"
        } elseif { $intruders == 0 } {
          pass keepout_wires "none of $routed routed signal and clock shapes lies in the keep-out; $pin_shapes shapes of the sensor's [dict size $pin_nets] pin nets enter it"
        } else {
          fail keepout_wires "$intruders routed shapes of [dict size $intruder_nets] nets in the keep-out: [join [lrange [dict values $intruder_nets] 0 4] {; }]"
        }
      }
    }
  }

  check_pin_sides $block $die {ms0_*} west pins_port0
  check_pin_sides $block $die {ms1_*} east pins_port1
  check_pin_sides $block $die {ahb_* clk rst_n scan_* test_mode} south pins_south
  check_chains $block 32 4
}

puts "checked $checked items, $failures failed"
if { $failures > 0 || $checked == 0 } {
  exit 1
}
