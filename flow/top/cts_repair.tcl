# Constraints on the built tree, then setup and hold repair at both corners
source $::env(TOP_REPAIR_SETTINGS)
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper {*}$::env(TOP_HOLD_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
