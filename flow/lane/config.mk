# rse_lane on asap7, read by the flow's Makefile through DESIGN_CONFIG
LANE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
LANE_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)

export DESIGN_NAME = rse_lane
export DESIGN_NICKNAME = rse_lane
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(WORK_HOME)/synth/rse_lane.v
export SDC_FILE = $(LANE_FLOW_DIR)/rse_lane.flow.sdc
export LANE_SDC_DIR = $(LANE_ROOT)/constraints

# Libraries
# Low threshold first, so flops and clock buffers are LVT. The lane uses no SLVT cells.
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline and bank channel as the lane outline note derives them
export DIE_AREA = 0 0 108.108 179.28
export CORE_AREA = 0.54 0.54 107.568 178.74
export LANE_BANK_CHANNEL ?= 20.0
# The gap between a data macro and its tag macro is a short corridor from the channel into the
# middle band, and at 1.08 um its mouth overflowed.
export LANE_MACRO_GAP = 2.16
export LANE_EDGE_GAP = 2.7
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(LANE_FLOW_DIR)/pockets.tcl

# Power grid
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export LANE_STRAP_PITCH = 5.4

# Placement
# The edge strips and the pockets take 1,400 um2 from the rows, so the density target is a little
# above the planned utilization.
export PLACE_DENSITY ?= 0.60
# The placer spreads cells until the routes it estimates use the whole capacity, and global
# routing then ended 15 tracks over at the east slot mouths (rse_lane-18). Aiming at 90% leaves
# the router that margin.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LANE_FLOW_DIR)/dont_use.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Later stages keep their settings in files of their own, so that a change there reruns the
# flow from that stage and not from the floorplan.
include $(LANE_FLOW_DIR)/cts.mk
include $(LANE_FLOW_DIR)/route.mk
