# ============================================================================
# final_pre.tcl: resistance of the power-only layers
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
