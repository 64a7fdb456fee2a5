# ============================================================================
# global_place_post.tcl: region, keep-out, slice pin buffers and scan chains
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------- region
# The configuration region has done its work once the cells are placed, and
# check_placement stops on a database that holds a region (a vector range
# error), so it is removed before legalization.
foreach group [$cluster::block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$cluster::block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------- keep-out
# The cell blockage over the keep-out goes in only now, because the global
# placer counts every placement blockage as fixed area inside each region,
# which left the configuration region with negative free area (GPL-0305).
# Until now the rows, which stop 5 um short of the sensor, keep cells out.
set dbu $cluster::dbu
create_blockage -region [lmap value [cluster::placement_keepout] { expr {$value / double($dbu)} }]

# Global placement leaves cells over the sensor and its halo, where no row
# stands, and legalization then takes each to the nearest row on its own. In
# run C9 that split the AHB-Lite slave's enable logic: two cells 0.5 um
# apart at the keep-out's middle went one below and one above it, and the
# path into u_ahb_slave/offset[7] ran round the keep-out twice (-85.1 ps at
# sign-off). Each such cell goes instead to the side of the keep-out nearest
# to the pins of its nets that lie outside it, in two passes so that cells
# joined to each other follow the first ones; nets of more than 32 pins do
# not count. A macro on such a net counts at its pin: counted at its middle,
# the sensor drew its output registers to the side below the keep-out, though
# its pins face west, and in run C12 the wire of temp_code[7] ran from below
# along the keep-out's bottom edge to the west strip, and its via beside the
# M3 blockage's edge stayed a spacing marker through routing and the ECO.
proc cluster::keepout_sides { } {
  variable block
  lassign [placement_keepout] x0 y0 x1 y1
  set inside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    if { $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 } {
      lappend inside $inst
    }
  }
  set sides [dict create below 0 above 0 west 0 east 0]
  foreach pass {1 2} {
    foreach inst $inside {
      set master [$inst getMaster]
      set w [$master getWidth]
      set h [$master getHeight]
      lassign [$inst getLocation] x y
      set sx 0.0; set sy 0.0; set n 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 32 } {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if { $peer == $inst || ($pass == 1 && [lsearch -exact $inside $peer] >= 0) } {
            continue
          }
          if { [[$peer getMaster] isBlock] } {
            # a macro counts at its pin, not at its middle
            lassign [$other getAvgXY] found px py
          } else {
            lassign [$peer getLocation] px py
            set px [expr {$px + [[$peer getMaster] getWidth] / 2}]
            set py [expr {$py + [[$peer getMaster] getHeight] / 2}]
          }
          set sx [expr {$sx + $px}]
          set sy [expr {$sy + $py}]
          incr n
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found px py
          if { $found } {
            set sx [expr {$sx + $px}]
            set sy [expr {$sy + $py}]
            incr n
          }
        }
      }
      if { $n == 0 } {
        set mx [expr {$x + $w / 2.0}]
        set my [expr {$y + $h / 2.0}]
      } else {
        set mx [expr {$sx / $n}]
        set my [expr {$sy / $n}]
      }
      set cx [expr {min(max($mx, $x0), $x1 - $w)}]
      set cy [expr {min(max($my, $y0), $y1 - $h)}]
      set options [list \
        below [list $cx [expr {$y0 - $h}]] \
        above [list $cx $y1] \
        west  [list [expr {$x0 - $w}] $cy] \
        east  [list $x1 $cy]]
      set best {}
      set best_cost {}
      foreach {side point} $options {
        lassign $point px py
        set cost [expr {abs($px + $w / 2.0 - $mx) + abs($py + $h / 2.0 - $my)}]
        if { $best_cost eq {} || $cost < $best_cost } {
          set best $side
          set best_cost $cost
        }
      }
      lassign [dict get $options $best] px py
      $inst setLocation [expr {round($px)}] [expr {round($py)}]
      if { $pass == 2 } {
        dict incr sides $best
      }
    }
  }
  utl::info FLW 1008 "[llength $inside] cells over the keep-out moved beside it by their nets:\
    [dict get $sides below] below, [dict get $sides above] above, [dict get $sides west] west,\
    [dict get $sides east] east."
}
cluster::keepout_sides

# ---------------------------------------------------------------- credit loop
# Each ingress's request credit for a slice is a counter and a flag register
# (has_credit) whose next values depend on the request buffer's choice of the
# oldest eligible request, which in turn reads every flag: a loop of one
# cycle. Placed by wire length, the counters of slices 1 to 3 and 5 to 7 of
# ingress 0 stood about 130 um east of the request buffer, pulled by the
# registered credit returns from the slices, and the loop crossed that
# distance twice (run C10: -38.7 ps at global routing, the only miss but
# one). Each slice's counter and flag registers, with the gates that feed
# only them, go to the middle of the flag's loads; the credit return, a
# register-to-register path with the whole cycle, takes the long wire.
proc cluster::credit_loop_groups { } {
  variable block
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^(u_ingress[01])/g_req_credit\\?\[(\d+)\\?\]\.(count|has_credit)} [$inst getName] -> unit slice] } {
      dict lappend groups "$unit $slice" $inst
    }
  }
  if { [dict size $groups] != 16 } {
    utl::error FLW 1010 "Expected 16 request credit groups in the ingresses, found [dict size $groups]"
  }
  set moved 0
  dict for {key registers} $groups {
    # the flag's loads give the target
    set flag {}
    foreach inst $registers {
      if { [string match "*has_credit*" [$inst getName]] } {
        set flag $inst
      }
    }
    set sx 0.0; set sy 0.0; set n 0
    foreach iterm [$flag getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set peer [$load getInst]
        if { $peer == $flag || [lsearch -exact $registers $peer] >= 0 } {
          continue
        }
        lassign [$peer getLocation] px py
        set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}]; incr n
      }
    }
    if { $n == 0 } {
      utl::error FLW 1011 "The credit flag [$flag getName] has no loads outside its counter"
    }
    set tx [expr {$sx / $n}]; set ty [expr {$sy / $n}]
    # gates whose every load lies in the group join it
    set members $registers
    set again 1
    while { $again && [llength $members] < 200 } {
      set again 0
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
            continue
          }
          set net [$iterm getNet]
          if { [$net getSigType] ne "SIGNAL" } {
            continue
          }
          foreach source [$net getITerms] {
            if { ![$source isOutputSignal] } {
              continue
            }
            set driver [$source getInst]
            if { [lsearch -exact $members $driver] >= 0 || [[$driver getMaster] isSequential]
                 || [[$driver getMaster] isBlock] || [$driver isFixed] } {
              continue
            }
            set only 1
            foreach output [$driver getITerms] {
              if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
                continue
              }
              if { [llength [[$output getNet] getBTerms]] } {
                set only 0
              }
              foreach load [[$output getNet] getITerms] {
                if { $load != $output && [lsearch -exact $members [$load getInst]] < 0 } {
                  set only 0
                }
              }
            }
            if { $only } {
              lappend members $driver
              set again 1
            }
          }
        }
      }
    }
    # members keep a fifth of their spread around the target
    set cx 0.0; set cy 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {round($tx + 0.2 * ($x - $cx))}] [expr {round($ty + 0.2 * ($y - $cy))}]
      incr moved
    }
  }
  utl::info FLW 1012 "Request credit loops: $moved cells of 16 counters placed at their flags' loads."
}
cluster::credit_loop_groups

# ---------------------------------------------------------------- east reset
# The east half's first reset distribution register is the spine register of
# the reset's path across the keep-out, so it stands just east of the halo.
set east_x [expr {round(($cluster::sensor_x + $cluster::sensor_w + $cluster::halo + 5.0) * $dbu)}]
set east_y [expr {round(($cluster::spine_lo + $cluster::spine_hi) / 2.0 * $dbu)}]
set moved 0
foreach inst [$cluster::block getInsts] {
  if { [string match "u_rst_east/*" [$inst getName]] && [[$inst getMaster] isSequential] } {
    $inst setLocation $east_x $east_y
    incr moved
  }
}
if { $moved != 1 } {
  utl::error FLW 962 "Expected one register under u_rst_east, found $moved"
}

# ---------------------------------------------------------------- slice pins
source $::env(FLOW_BLOCK)/boundary.tcl

# ---------------------------------------------------------------- scan
source $::env(FLOW_BLOCK)/scan_stitch.tcl
