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

# The incremental routes above reroute only the nets that the repairs touched and leave
# overflow around the new buffers (from 20 tracks to 67 in trial rse_top-20-t3), so the whole
# design is routed again on the repaired netlist. Setup is met by now, and with the nets
# weighted by their slack the router left 28 tracks where it leaves 11 without weights.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -critical_nets_percentage 0
estimate_parasitics -global_routing
