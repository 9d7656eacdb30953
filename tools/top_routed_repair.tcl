# Repair of the routed top on extracted parasitics, sourced by the layout's hook after the
# detailed route. laypnr's repair_routed_timing extracts, repairs, routes again and undoes a
# round that made things worse.

# The estimates of global routing read the clock tree about 12 ps slower at the fast corner
# than extraction does, and the port budgets count from its mean arrival, so hold from the
# scan inputs into lane 3 fell to -7.2 ps once routed. Sign-off reads the read-data inputs of
# the ports worse than this repair does: by 5 ps in rse_top-19, and by 17 ps in rse_top-21,
# where the split data gates clock port 0's read data registers about 40 ps after the port
# reference at the fast corner and a margin of 10 ps left f0_rdata[310] 7.0 ps short. Hold is
# therefore repaired to 25 ps on the extracted wires, at the ends that miss. Its router calls take the step's own options, so
# that the last one writes the marker report.
repair_routed_timing -hold_margin 25 -hold_args $::env(TOP_HOLD_ARGS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
