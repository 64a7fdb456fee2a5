# ============================================================================
# config.mk: ORFS settings of the hardened slice
# ============================================================================

SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = sf_slice
export DESIGN_NICKNAME = sf_slice

export FLOW_LIB   = $(PROJECT_DIR)/flow/lib
export FLOW_BLOCK = $(SLICE_DIR)

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first Vt gives flops, clock buffers, ties and fill. SLVT is kept out
# of synthesis by the make fragment and admitted in repair only.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib

export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl
export CLOCK_WIRE_LAYER      = M5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice's own units only, so that a change of a top-level file leaves
# the slice's synthesis alone
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/,sf_pkg.sv sf_clock_gate.sv sf_sram_256x128.sv) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/sf_slice*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sf_slice_func.sdc
export FLOW_SDC  = $(SDC_FILE)

# scan_en and test_mode stay free in the flow, so that shift paths get hold
# repair as well
export SDC_FREE_TEST_PINS = 1

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export CORNER                  = WC

# The stock adder map (FAx1, HAxp5) and ABC's fine pass cost about 160 ps
# on ASAP7 at this size, so adders are left to ABC's delay mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width: four pairs of SRAMs (16.72 um) facing 16 um pin channels.
# Each channel takes the 530 pin wires of both SRAMs south to the logic on
# M3 and M5, which give about 580 tracks at 12 um and 780 at 16 um, less the
# supply straps. The floorplan script sets the pairs 49.536 um apart, 344
# times 0.144 um, the common pitch of the M3 and M5 tracks, which leaves
# 16.096 um channels. 4 x 49.536 um = 198.144 um, rounded up to 3670 sites
# (198.18 um).
# Core height at 56% utilization: 5,495 um2 of synthesized cells and
# 11,236 um2 of SRAM give 16,731 / 0.56 / 198.18 = 150.8 um, or 558 rows
# (150.66 um), an even count so that the mirrored south row keeps its rails.
# Margins are 1.08 um (20 sites, 4 rows) on every side.
export CORE_AREA = 1.08 1.08 199.26 151.74
export DIE_AREA  = 0 0 200.34 152.82

export FOOTPRINT_TCL      = $(SLICE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export PDN_TCL            = $(SLICE_DIR)/pdn.tcl

# Routing layers are set in the floorplan stage, which stores them in the
# database for every later global route, so they stand in this section,
# whose content that stage's hash reads.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Hold inside a block read 4 to 6 ps worse in flat timing than alone
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 6
export TNS_END_PERCENT    = 100

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing pushed 169 flop outputs past the 320 ps slew limit of the Liberty
# views at SS (run S9), so repair aims a quarter below it.
export SLEW_MARGIN = 25

export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(SLICE_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# cts_pre.tcl builds the whole tree, so the tree builder is given only the
# clock port's net, whose one sink is the root buffer, and adds nothing.
export CTS_ARGS               = -clk_nets clk
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/route_pre.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(SLICE_DIR)/final_report.tcl

# Hand-off views: one Liberty view a corner, typical for the top's TT run
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
