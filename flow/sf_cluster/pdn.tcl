# ============================================================================
# pdn.tcl: cluster power grid from the spine to M9
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- spine and top straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set strap_spacing [expr {$cluster::strap_pitch / 2.0 - $cluster::strap_width}]
add_pdn_stripe -grid top -layer M8 -width $cluster::strap_width -spacing $strap_spacing \
  -pitch $cluster::strap_pitch -offset $cluster::strap_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $cluster::strap_width -spacing $strap_spacing \
  -pitch $cluster::strap_pitch -offset $cluster::strap_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stacked cuts at the V8 pitch of 0.114 um: pdngen's default arrays break
# the V6 and V8 spacing rules, which only the sign-off deck checks. A stack's
# M6 and M7 landings span the whole crossing unless its cuts are limited, and
# the deck allows M6 at most 0.64 um tall and M7 at most 0.64 um wide (run C3:
# 946 and 1,072 markers), so each stack has at most five rows or columns.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# The slice's supply pins are its M6 straps, and M9 lands on them through
# via stacks. The grid's M8 stays out of the slice area, where it would cross
# the M8 landings of the other net's stacks, and M7 holds only the landings.
# M8 straps between the landings follow the grid (slice_straps.tcl).
define_pdn_grid -name slices -macro -cells sf_slice -voltage_domains CORE \
  -halo [lrepeat 4 $cluster::halo]
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114 -max_columns 5

# ---------------------------------------------------------------- sensor
# M8 lands on the sensor's M5 supply pins through the windows that its M6
# and M7 obstructions leave. The M6 spine straps stop at the keep-out, as the
# M5 ones do at the sensor's own M5 obstruction.
define_pdn_grid -name sensor -macro -cells droop_sensor -voltage_domains CORE \
  -halo [lrepeat 4 $cluster::halo] -obstructions {M6}
add_pdn_connect -grid sensor -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
