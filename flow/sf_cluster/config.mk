# ============================================================================
# config.mk: ORFS settings of the cluster top level
# ============================================================================

CLUSTER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CLUSTER_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = sf_cluster
export DESIGN_NICKNAME = sf_cluster

export FLOW_LIB   = $(PROJECT_DIR)/flow/lib
export FLOW_BLOCK = $(CLUSTER_DIR)

# Macro views: the slice's abstract of its own database, one Liberty view a
# corner, and the sensor's views from its datasheet figures
SLICE_VIEWS     ?= $(PROJECT_DIR)/build/flow/sf_slice/results/asap7/sf_slice/eco
SLICE_LEF       ?= $(SLICE_VIEWS)/sf_slice.lef
SLICE_LIB_SLOW  ?= $(SLICE_VIEWS)/sf_slice_slow.lib
SLICE_LIB_FAST  ?= $(SLICE_VIEWS)/sf_slice_fast.lib
SENSOR_LEF      ?= $(PROJECT_DIR)/views/droop_sensor.lef
SENSOR_LIB_SLOW ?= $(PROJECT_DIR)/views/droop_sensor_ss.lib
SENSOR_LIB_FAST ?= $(PROJECT_DIR)/views/droop_sensor_ff.lib

export ADDITIONAL_LEFS = $(SLICE_LEF) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW) $(SENSOR_LIB_SLOW)

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW) $(SENSOR_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST) $(SENSOR_LIB_FAST)

# The first Vt gives flops, clock buffers, ties and fill. SLVT is kept out
# of synthesis by the make fragment and admitted in repair only.
export ASAP7_USE_VT = LVT RVT SLVT

export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl
export CLOCK_WIRE_LAYER      = M5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice and the sensor are black boxes by their Liberty views. The
# slice's RTL stays out, since slang checks the body of every module it reads
# and the SRAM has no view at this level.
CLUSTER_SLICE_UNITS = sf_pkg sf_slice% sf_sram_256x128
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/sf_pkg.sv \
  $(filter-out $(patsubst %,$(PROJECT_DIR)/rtl/%.sv,$(CLUSTER_SLICE_UNITS)), \
    $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sf_cluster_func.sdc
export FLOW_SDC  = $(SDC_FILE)

# scan_en and test_mode stay free in the flow, so that shift paths get hold
# repair as well
export SDC_FREE_TEST_PINS = 1

# Every unit keeps its instance name as a prefix of its cells, which the
# placement regions select by.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC

export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core come from the slice abstract in outline.tcl: four slices and
# three 6 um channels across, two rows and the 64 um spine up, 5 um margins.
# With slices of 182 x 145 um that is 756 x 364 um.
export PRE_FLOORPLAN_TCL   = $(CLUSTER_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(CLUSTER_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(CLUSTER_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_DIR)/floorplan.tcl
export PDN_TCL             = $(CLUSTER_DIR)/pdn.tcl
export POST_PDN_TCL        = $(CLUSTER_DIR)/pdn_post.tcl

# Routing layers are set in the floorplan stage, which stores them in the
# database for every later global route, so they stand in this section.
# Top signals may cross the slices on M7. M8 and M9 carry only power.
# Clock nets route on M5 to M7, so that their runs along the spine take M6:
# with M4 allowed, global routing put the register tree's east branch
# (clock_register_0) on 103.7 um of M4 below the keep-out in run C10, and
# the east repeater's stage took 85.7 ps against the west's 46.6 ps at FF,
# which left the east half's port registers about 75 ps behind the mean.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# Rows stop 5 um short of every macro: the sensor's cell-free halo, which
# also clears the 6 um channels and the margins beside the slices.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 5

export MACRO_ORIENTATIONS = R0 MX

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's cells fill about a sixth of the spine rows, so the density is set
# for the corridors rather than for area.
# Global placement diverged (GPL-0307) when timing-driven in run C2. In run
# C3 it diverged with neither mode while a placement region held the AHB
# slave, configuration, reset and sensor units beside the keep-out, so the
# region is gone and the placer puts them by their nets. The top's cells
# fill about 15% of the spine.
export PLACE_DENSITY          = 0.40
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/global_place_post.tcl

# Routing left 386 pins over the 320 ps slew limit at SS, most of them hold
# buffers on long wires (run C3), so repair aims a quarter below the limit,
# as in the slice.
export SLEW_MARGIN = 25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# cts_pre.tcl builds the whole tree, balanced by structure to the slices'
# insertion, so the tree builder is given only the clock port's net, whose
# one sink is the root buffer, and adds nothing.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -clk_nets clk
export PRE_CTS_TCL            = $(CLUSTER_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(CLUSTER_DIR)/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/route_pre.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(CLUSTER_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(CLUSTER_DIR)/final_report.tcl

# The ECO's global route sees the slices as CORE masters, as the route
# stage's first one does (route_pre.tcl), so that M7 over them is free.
export ECO_ROUTE_CORE_MASTERS = sf_slice

# The ECO routes a resized cell's neighbours' nets again only up to 20 pins
# (flow/lib/eco_repair.tcl, eco_neighbour_nets): a scan-enable net routed
# again left a pin without access (DRT-1231) in C9's ECO.
export ECO_NEIGHBOUR_MAX_PINS = 20

# Nor does it size the drivers of port nets for slew: the mesh port buffers
# stand in the egress's crowded corner, where wider cells made the router
# stop (DRT-1231) or leave 530 markers in C9's ECO.
export ECO_SLEW_SKIP_PORT_NETS = 1

# Sign-off holds the slice cell of the top's GDS to the slice's own GDS, so
# that is merged in from the slice's final database, whichever folder the
# views come from. The sensor's layout comes from its own team and stays an
# empty cell, as the SRAMs do inside the slice.
SLICE_GDS ?= $(PROJECT_DIR)/build/flow/sf_slice/results/asap7/sf_slice/eco/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|droop_sensor

# Hand-off views: one Liberty view a corner, typical for the chip's TT run
SLICE_LIB_TYPICAL  ?= $(SLICE_VIEWS)/sf_slice_typical.lib
SENSOR_LIB_TYPICAL ?= $(PROJECT_DIR)/views/droop_sensor_tt.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_LIB_TYPICAL) $(SENSOR_LIB_TYPICAL)
