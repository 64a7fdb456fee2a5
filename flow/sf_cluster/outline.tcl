# ============================================================================
# outline.tcl: die and core from the slice abstract
# ============================================================================

source $::env(FLOW_BLOCK)/setup.tcl

# The core is the whole die. Rows outside the spine are removed once the
# macros are placed, so cells never reach the margins or the channels.
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $cluster::die_w $cluster::die_h]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 932 [format "Die %.3f x %.3f um from slices of %.3f x %.3f um, margins %.3f and %.3f um." \
  $cluster::die_w $cluster::die_h $cluster::slice_w $cluster::slice_h \
  $cluster::margin_x $cluster::margin_y]
