# ============================================================================
# pdn.tcl: slice power grid, M1 rails to M6 supply pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The M6 straps are the slice's supply pins, on which the
# cluster lands its M7 vias. M5 straps run over the SRAMs as well and cross
# their M4 supply pins.
#
# A pitch of 6.192 um puts eight straps in every 49.536 um pair of SRAMs, so
# each channel holds the same two straps, 4.8 um from its pin edges, and the
# others lie 1.08 um or more inside an SRAM. At the stock 5.4 um one strap
# straddled an SRAM edge (PDN-0110).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 6.192 -offset 2.94
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
