# rse_lane clock tree and the timing repair after it

# The constraints give the SRAM clock pins -60 ps of ideal latency, and the tree builds that
# as skew, so the macros are clocked early and their 50 ps input hold needs no buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -latency_as_skew

# Port budgets count from the built tree's mean arrival, so the repair after the tree runs in
# our own hook, once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_repair.tcl
export LANE_FLOW_SDC = $(LANE_FLOW_DIR)/rse_lane.flow.sdc

# Repair margins
# The estimates after the tree and after global routing read hold at the fast corner up to
# 5 ps better than the extracted routed lane does, on links between gated branches of the
# tree, so hold is repaired to 8 ps. It holds for the repair after global routing too.
export HOLD_SLACK_MARGIN = 8
