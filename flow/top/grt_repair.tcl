# Repair on global-route parasitics at both corners, each round routed again where cells moved
source $::env(TOP_REPAIR_SETTINGS)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper {*}$::env(TOP_HOLD_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
