# ============================================================================
# image.tcl: pictures of the cluster and of its spine
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(IMAGE_ODB)

# The whole die at 1600 pixels leaves the spine's cells below the size that
# the viewer draws, so the spine gets a picture of its own at full width.
proc image_save { file } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  if { [info exists ::env(IMAGE_ROUTING)] } {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $file

  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set width [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -area [list 0 [expr {$middle - 40}] $width [expr {$middle + 40}]] -width $::env(IMAGE_WIDTH) \
    [file rootname $file]_spine.png
}

gui::show "image_save $::env(IMAGE_FILE)" false
