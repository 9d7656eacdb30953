# rse_lane routing and finishing

# Global route
# The flow's repair on global-route parasitics gives its hold repair no options, so it is
# skipped and our hook repairs with those of the tree step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/grt_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/grt_layers.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(LANE_FLOW_DIR)/route_close.tcl
