# rse_top clock tree and the timing repair after it

# The lanes' views carry their own insertion delay (max_clock_tree_path, about 310 to 360 ps at
# the slow corner), which the tree builder counts, so each lane's clock pin is reached that much
# ahead of the spine's registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets

# A clock gate whose enable starts at an input port is split by location before the tree, so
# that each copy drives at most 24 registers. The data gates of the fabric ports each clock about
# 520 registers spread down the spine, and the tree below one gate was about 250 ps deep, so
# that its clock pin saw the edge that much ahead of the registers' mean, from which the port
# budgets count. The copies are the stronger SLVT cell, whose enable setup is 25 ps shorter at
# the slow corner than the RVT one's, and whose registers are clocked sooner after its own pin.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/gate_split.tcl
export GATE_SPLIT_SINKS = 24
export GATE_SPLIT_CELL = ICGx2_ASAP7_75t_SL

# Port budgets count from the built tree's mean arrival, so the repair after the tree runs in
# our own hook, once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/rse_top.flow.sdc

# Hold is repaired to 8 ps, as in the lane, because the estimates before detailed routing read
# hold at the fast corner up to 5 ps better than extraction does.
export HOLD_SLACK_MARGIN = 8
