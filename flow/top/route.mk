# rse_top routing and finishing

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_layers.tcl
# The overflow at the spine's north corners was still falling when the stock 30 rounds of
# rip-up and reroute ended, so the router gets more.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The flow's repair on global-route parasitics gives its hold repair no options, so it is
# skipped and our hook repairs with those of the tree step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_close.tcl

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis on
# the top's mesh, so the hook sets the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(LANE_VIEW_DIR)/rse_lane.gds
