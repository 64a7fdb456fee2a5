# ============================================================================
# rc.tcl: layer parasitics with the clock tree's wire layer
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# layer named here (M5 has 19 ohm/um), so its estimate follows that layer.
if { [info exists ::env(CLOCK_WIRE_LAYER)] } {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
