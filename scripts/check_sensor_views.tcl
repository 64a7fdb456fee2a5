# ============================================================================
# check_sensor_views.tcl: sensor views against the sensor's datasheet figures
# ============================================================================
#
# openroad -no_init -exit scripts/check_sensor_views.tcl
# SENSOR_LEF and SENSOR_LIB_SS, _TT, _FF name other views in place of views/.

set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- datasheet figures
set width_um        40.0
set height_um       30.0
set setup_ps        180.0
set hold_ps         40.0
set code_valid_ps   300.0
set rated_load_ff   20.0
set window_um       1.0
set keepout_layers  {M1 M2 M3 M4 M5 M6 M7}

set required_pins [dict create clk INPUT alarm OUTPUT]
foreach {bus width direction} {thr_droop 8 INPUT thr_temp 10 INPUT temp_code 10 OUTPUT} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set required_pins "$bus\[$bit\]" $direction
  }
}
set bus_widths {clk 1 thr_droop 8 thr_temp 10 temp_code 10 alarm 1}

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_file [setting SENSOR_LEF views/droop_sensor.lef]
set corners {SS TT FF}
foreach corner $corners {
  set lib_file($corner) [setting SENSOR_LIB_$corner views/droop_sensor_[string tolower $corner].lib]
}

# ---------------------------------------------------------------- abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef_file

set db     [ord::get_db]
set master [$db findMaster droop_sensor]
set units  [[$db getTech] getDbUnitsPerMicron]
if {$master eq "NULL"} {
  fail "$lef_file has no macro droop_sensor"
  puts "SENSOR VIEWS FAIL"
  exit 1
}

if {[$master getType] ne "BLOCK"} {
  fail "class is [$master getType], not BLOCK"
}
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
if {$width != $width_um || $height != $height_um} {
  fail "size is $width x $height um, not $width_um x $height_um"
}

set supply_boxes {}
set found_pins {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes $box
    }
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]

  if {$name in {VDD VSS}} {
    set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {[$term getSigType] ne $use} {
      fail "$name is [$term getSigType], not $use"
    }
    if {$layers ne "M5"} {
      fail "$name lies on $layers, not on M5 alone"
    }
    lappend supply_boxes {*}$boxes
    continue
  }

  lappend found_pins $name
  if {![dict exists $required_pins $name]} {
    fail "$name is not a sensor pin"
    continue
  }
  if {[$term getIoType] ne [dict get $required_pins $name]} {
    fail "$name is [$term getIoType], not [dict get $required_pins $name]"
  }
  if {$layers ne "M4"} {
    fail "$name lies on $layers, not on M4 alone"
  }
  if {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] != 0} {
    fail "$name does not reach the west edge"
  }
}
foreach name [dict keys $required_pins] {
  if {$name ni $found_pins} {
    fail "$lef_file lacks pin $name"
  }
}
foreach name {VDD VSS} {
  if {![llength [lsearch -all -inline [lmap term [$master getMTerms] {$term getName}] $name]]} {
    fail "$lef_file lacks supply pin $name"
  }
}

# ---------------------------------------------------------------- keep-out
# Points on a 0.5 um grid over the body must lie under an obstruction on every
# layer up to M7. On M6 and M7 a point may instead lie in a grid window, which
# is within window_um of a supply pin and inside that pin's height.
foreach layer $keepout_layers {
  set obstructions($layer) {}
}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructions($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set windows {}
set margin [expr {round($window_um * $units)}]
foreach box $supply_boxes {
  lappend windows [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

proc inside {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set step [expr {$units / 2}]
foreach layer $keepout_layers {
  set open 0
  for {set x [expr {$step / 2}]} {$x < [$master getWidth]} {incr x $step} {
    for {set y [expr {$step / 2}]} {$y < [$master getHeight]} {incr y $step} {
      if {[inside $x $y $obstructions($layer)]} {
        continue
      }
      if {$layer in {M6 M7} && [inside $x $y $windows]} {
        continue
      }
      incr open
    }
  }
  if {$open} {
    fail "$layer leaves $open points of the body open"
  }
}

# ---------------------------------------------------------------- corner conditions
proc library_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc conditions {text} {
  set found {}
  foreach key {nom_voltage nom_temperature default_operating_conditions} {
    if {[regexp "$key\\s*:\\s*(\[^;\\s\]+)\\s*;" $text -> value]} {
      lappend found $key $value
    }
  }
  return $found
}

foreach corner $corners {
  set text [library_text $lib_file($corner)]
  set kit  [library_text $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
  if {![regexp {library\s*\(\s*(\S+)\s*\)} $text -> name] || $name ne "droop_sensor_$corner"} {
    fail "$lib_file($corner) is not the library droop_sensor_$corner"
  }
  if {[conditions $text] ne [conditions $kit]} {
    fail "$lib_file($corner) has [conditions $text], the kit's $corner has [conditions $kit]"
  }
}

# ---------------------------------------------------------------- yosys
foreach corner $corners {
  if {[catch {exec yosys -q -p "read_liberty -lib $lib_file($corner); write_verilog -blackboxes -" 2>@1} text]} {
    fail "yosys can't read $lib_file($corner): $text"
    continue
  }
  dict for {port width} $bus_widths {
    set range [expr {$width > 1 ? "\\\[[expr {$width - 1}]:0\\\] " : ""}]
    if {![regexp "(input|output) ${range}$port;" $text]} {
      fail "yosys reads $port of $lib_file($corner) with the wrong width"
    }
  }
}

# ---------------------------------------------------------------- timing
# The sensor stands alone in a wrapper, with an ideal clock and the rated load.
file mkdir build/views
set wrapper build/views/sensor_views_check.v
set channel [open $wrapper w]
puts $channel "module sensor_views_check (input clk, input \[7:0\] thr_droop, input \[9:0\] thr_temp,"
puts $channel "                           output \[9:0\] temp_code, output alarm);"
puts $channel "  droop_sensor u_sensor (.clk(clk), .thr_droop(thr_droop), .thr_temp(thr_temp),"
puts $channel "                         .temp_code(temp_code), .alarm(alarm));"
puts $channel "endmodule"
close $channel

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $lib_file($corner)
}
read_verilog $wrapper
link_design sensor_views_check

set period 1000
create_clock -name clk -period $period [get_ports clk]
set_input_delay  -clock clk 0 [get_ports {thr_droop* thr_temp*}]
set_output_delay -clock clk 0 [get_ports {temp_code* alarm}]
set_load $rated_load_ff [get_ports {temp_code* alarm}]

proc picoseconds {seconds} {
  return [expr {round($seconds * 1e13) / 10.0}]
}

# The timer links every corner to the first library's arcs, so the kinds and
# edges of the arcs are read from each library's own cell.
set expected_arcs {}
dict for {name direction} $required_pins {
  if {$name eq "clk"} {
    continue
  }
  if {$direction eq "INPUT"} {
    lappend expected_arcs [list clk $name setup rise] [list clk $name hold rise]
  } elseif {$name ne "alarm"} {
    lappend expected_arcs [list clk $name "Reg Clk to Q" rise]
  }
}

# The alarm has no clock. Its only arcs come from the droop threshold and give
# the pin its driver, so that the wire behind it is timed from a real source.
for {set bit 0} {$bit < 8} {incr bit} {
  lappend expected_arcs [list "thr_droop\[$bit\]" alarm combinational fall rise]
}
set expected_arcs [lsort $expected_arcs]

foreach corner $corners {
  if {[catch {get_lib_cells droop_sensor_$corner/droop_sensor} cell]} {
    fail "$corner: no cell droop_sensor in the library droop_sensor_$corner"
    continue
  }
  set arcs {}
  foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
    regexp {^droop_sensor (\S+) -> (\S+)$} [$arc_set full_name] -> from to
    set edges [lsort -unique [lmap arc [$arc_set timing_arcs] {$arc from_edge_name}]]
    lappend arcs [list $from $to [$arc_set role] {*}$edges]
  }
  foreach arc [lsort $arcs] {
    if {$arc ni $expected_arcs} {
      fail "$corner: unexpected arc [join $arc]"
    }
  }
  foreach arc $expected_arcs {
    if {$arc ni $arcs} {
      fail "$corner: missing arc [join $arc]"
    }
  }
}

foreach corner $corners {
  foreach pin [get_pins -of_objects [get_cells u_sensor] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    foreach {side figure} [list max $setup_ps min $hold_ps] {
      set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
      if {![llength $ends]} {
        fail "$corner: $name has no [expr {$side eq "max" ? "setup" : "hold"}] check"
        continue
      }
      set margin [picoseconds [[lindex $ends 0] margin]]
      if {$margin != $figure} {
        fail "$corner: $name has [expr {$side eq "max" ? "setup" : "hold"}] $margin ps in the view, not the datasheet's $figure"
      }
    }
  }

  foreach port [get_ports temp_code*] {
    set ends [find_timing_paths -to $port -path_delay max -corner $corner]
    if {![llength $ends]} {
      fail "$corner: [get_full_name $port] has no arc from the rising clock"
      continue
    }
    set arrival [picoseconds [[lindex $ends 0] data_arrival_time]]
    if {$arrival > $code_valid_ps} {
      fail "$corner: [get_full_name $port] is valid $arrival ps after the clock, later than $code_valid_ps"
    }
  }

  # At the rated load the alarm must switch with the code outputs' transition.
  set code_slew  [format %.1f [get_property [get_pins {u_sensor/temp_code[0]}] slew_max]]
  set alarm_slew [format %.1f [get_property [get_pins u_sensor/alarm] slew_max]]
  if {$alarm_slew != $code_slew} {
    fail "$corner: alarm has a transition of $alarm_slew ps at the rated load, the code outputs $code_slew"
  }
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "SENSOR VIEWS FAIL ($failures)"
  exit 1
}
puts "SENSOR VIEWS PASS"
