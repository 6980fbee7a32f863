export DESIGN_NAME = eyre_bpu
export DESIGN_NICKNAME = eyre_bpu
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/eyre_bpu.sdc

# The SDC leaves scan_en free when this is set, so that the shift paths get hold repair.
export SCAN_ENABLE_FREE = 1

# LIBRARIES
# LVT gives the flops and the clock tree, and SLVT is there for speed. RVT is left out, because its FF
# and SS libraries disagree on the arcs of the XOR, XNOR and half-adder cells.
export ASAP7_USE_VT = LVT SLVT
export SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Read only where a view or report asks for the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The FTQ, uBTB and queues are flop arrays by design.
export SYNTH_MEMORY_MAX_BITS = 20000

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_HALO = 1.08
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Timing-driven placement removes the synthesis buffers anyway, so repair before placement is skipped.
export REMOVE_ABC_BUFFERS = 1

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/ftq_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export HOLD_SLACK_MARGIN = 15

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export EYRE_M2_ADJUSTMENT = 0.6
export EYRE_M3_ADJUSTMENT = 0.4
export EYRE_UPPER_ADJUSTMENT = 0.2
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export EYRE_GRT_SETUP_ITERATIONS = 300
export EYRE_GRT_SETUP_MARGIN = 25
export EYRE_GRT_SLEW_MARGIN = 20
export EYRE_GRT_CAP_MARGIN = 10

# DETAILED ROUTE
# The route runs to the router's own limit of passes. Repair on the extracted route follows in the
# router's session, and its reroute of the touched nets is capped in passes. The margins allow for the
# difference between the flow's extraction and sign-off's.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export EYRE_ROUTE_REPAIR = 1
export EYRE_ROUTE_SETUP_ITERATIONS = 300
export EYRE_ROUTE_SETUP_MARGIN = 5
export EYRE_ROUTE_HOLD_MARGIN = 5
export EYRE_ROUTE_SLEW_MARGIN = 15
export EYRE_ROUTE_CAP_MARGIN = 10
export EYRE_SPLIT_GROUP = 32
export EYRE_SPLIT_BUFFER = BUFx8_ASAP7_75t_L
export EYRE_REPAIR_ROUTE_ITERATIONS = 30
export EYRE_VT_SETUP_MARGIN = 3
export EYRE_VT_ROUNDS = 6

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_corners.tcl

# CLOCK TREE
export EYRE_SDC = $(SDC_FILE)
export EYRE_FLOW_DIR = $(FLOW_SCRIPTS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Sinks further than this from their leaf buffer join a nearer leaf, and leaf buffers further than
# this from the centroid of their sinks move to it (post-tree hook).
export EYRE_STRAY_SINK_UM = 40
export EYRE_LEAF_OFFSET_UM = 10

# Setup repair after the tree stalls where a clock gate's enable misses by more than a buffer can
# recover, so it is capped and the rest is left for the reports.
export EYRE_CTS_SETUP_ITERATIONS = 600
export EYRE_HOLD_BUFFER_PERCENT = 14
export EYRE_HOLD_ITERATIONS = 4000
export EYRE_TREE_HOLD_MARGIN = 5
