# Repair of the routed lane on extracted parasitics, sourced by the layout's hook after the
# detailed route. laypnr's repair_routed_timing extracts, repairs, routes again and undoes a
# round that made things worse.

# Hold at the fast corner moves by a few picoseconds between global-route estimates and
# extraction (+5.9 ps in run rse_lane-16, -2.0 ps on one bank queue register once the supply
# straps were interleaved), and flat timing reads hold inside the lane up to 6 ps worse than
# the lane alone. Hold is therefore repaired to 12 ps on the extracted wires, at the ends that
# miss. Its router calls take the step's own options, so that the last one writes the marker
# report.
repair_routed_timing -hold_margin 12 -hold_args $::env(LANE_HOLD_ARGS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
