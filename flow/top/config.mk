# rse_top on asap7, read by the flow's Makefile through DESIGN_CONFIG
TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = rse_top
export DESIGN_NICKNAME = rse_top
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(WORK_HOME)/synth/rse_top.v
export SDC_FILE = $(TOP_FLOW_DIR)/rse_top.flow.sdc
export TOP_SDC_DIR = $(TOP_ROOT)/constraints

# Libraries
# The lanes are hardened blocks, read through their abstract and one timing view a corner.
# Synthesis maps to LVT and RVT. SLVT is left to the repair steps, which take it on the longest
# paths only.
export ASAP7_USE_VT = LVT RVT SLVT
export LANE_VIEW_DIR ?= $(WORK_HOME)/lane_view
export ADDITIONAL_LEFS = $(LANE_VIEW_DIR)/rse_lane.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEW_DIR)/rse_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEW_DIR)/rse_lane_fast.lib

# Outline
# The die follows from the lane outline: two lanes and the channel in height, two lanes and
# the spine in width, each lane within the edge gap of both die edges. Height is rounded up
# to whole rows and width to whole sites. The specification derives the sizes under
# Floorplan and clocking.
export LANE_EDGE_GAP = 1.0
export LANE_CHANNEL = 9.5
export SPINE_WIDTH = 90.0
LANE_SIZE := $(shell awk '/^ *SIZE / { print $$2, $$4; exit }' $(LANE_VIEW_DIR)/rse_lane.lef 2>/dev/null)
DIE_WIDTH := $(shell echo $(LANE_SIZE) | awk '{ w = 2 * $(LANE_EDGE_GAP) + 2 * $$1 + $(SPINE_WIDTH); printf "%.3f", 0.054 * int(w / 0.054 + 0.999) }')
DIE_HEIGHT := $(shell echo $(LANE_SIZE) | awk '{ h = 2 * $(LANE_EDGE_GAP) + 2 * $$2 + $(LANE_CHANNEL); printf "%.3f", 0.27 * int(h / 0.27 + 0.999) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.54 0.54 $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - 0.54, $(DIE_HEIGHT) - 0.54 }')

# Floorplan
# The flow's floorplan and post-placement repairs do not apply the dont-use list by
# themselves, so the lane's hook sets it before both.
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/lane/dont_use.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export LITE_PIN_SPAN = 8.0
# Outward pins of each fabric port placed over the spine instead of the lane. Trials with 250,
# 300 and 350 left 2, 29 and 1 tracks of global-route overflow (rse_top-38, 41 and 42), the
# 29 in the middle of the spine, away from the pins.
export PORT_SPINE_PINS = 350
export CONTROL_PIN_SPAN = 12.0
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/lanes.tcl
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
# Every flop becomes a scan flop as in the lane.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/lane/scan_swap.tcl

# Power grid
# Each rail's bumps stand on a 50 um grid, the ground grid offset half a pitch both ways from
# the supply grid, centred on the die, with the rows ending 12.5 um from the north and south
# edges, where the port registers and the clock entry are. A bump lands on a 16 um pad. M9
# carries straps of 1.8 um, under the layer's 2 um width limit, the rails alternating every
# 3.125 um. M8 bars of 1 um, 5.4 um apart for each rail, cross every lane strap and every spine
# strap. The generator left out every ground bar and strap when the M8 bars were wider. The
# spine's M5 straps stand twice as close as the lane's, because the spine's rows draw more
# current than the M2 rails carry over 5.4 um.
# Each crossing of a lane strap gets a via stack on every second M6 track under the bar, and
# each crossing of a spine strap one stack at the bar's middle. The stacks' M6 jogs block M6,
# the only layer on which the fabric ports' wires run across the lanes into the spine. The
# spine's own cells draw about 24 mA in all, over more than 2,000 crossings for each rail, so
# its stacks were thinned first. A stack on every fourth track over the lanes cut the top's
# overflow further but raised the drop on VDD to 1.71% (trial rse_top-20), past the top's share.
# In the port band (the north 40 um, within 16.2 um of the spine) the lane straps get only one
# stack at each bar's middle, as the spine's straps do, to leave M6 to the fabric ports' wires.
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/power_stacks.tcl
export SPINE_STRAP_PITCH = 2.7
export BUMP_PITCH = 50.0
export BUMP_EDGE = 12.5
export BUMP_EDGE_X = 6.4
export BUMP_PAD = 16.0
export M8_STRAP_WIDTH = 1.0
export M8_STRAP_PITCH = 5.4
export M9_STRAP_WIDTH = 1.8
export M9_STRAP_PITCH = 6.25
export M9_STRAP_OFFSET = 1.0
export POWER_STACK_ROW_STEP = 2
export SPINE_STACK_ROW_STEP = 16
export PORT_BAND_HEIGHT = 40.0
export PORT_BAND_LANE_EDGE = 16.2
export PORT_BAND_INNER_EDGE = 5.4
export PORT_BAND_INNER_HEIGHT = 15.0

# Placement
# The spine's cells fill a third of it, but the port registers crowd into its north corners,
# where the read data arrives from over the lanes, and global routing overflowed there at a
# target of 0.60. A lower target spreads them towards the spine's centre line.
export PLACE_DENSITY ?= 0.45
# The placer spreads cells until the routes it estimates fill the whole capacity, and global
# routing then ended 34 tracks over, most of them in the spine's north-east corner (rse_top-30).
# Aiming at 90%, as the lane does, took that crowd away (trial rse_top-31).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_ROOT)/flow/lane/dont_use.tcl
export TNS_END_PERCENT = 100

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Later stages keep their settings in files of their own, so that a change there reruns the
# flow from that stage and not from the floorplan.
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
