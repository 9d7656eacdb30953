# Repair on global-route parasitics at both corners, each round routed again where cells moved
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper {*}$::env(LANE_HOLD_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The incremental routes above reroute only the nets that the repairs touched and leave their
# overflow beside the new buffers (20 tracks after the first route, 56 at the end in run
# rse_lane-15), so the whole lane is routed again on the repaired netlist, with no nets given
# priority by their slack.
global_route -congestion_iterations 100 -congestion_report_iter_step 10 -verbose -critical_nets_percentage 0
estimate_parasitics -global_routing
