# Setup repair of the routed top on extracted parasitics against the input budgets that the
# route hook has set for it, by sizing and threshold swaps only, so that no cell is added.
# laypnr's repair_routed_timing extracts, repairs, routes again and undoes a round that made
# things worse.
repair_routed_timing -skip_hold -skip_design -repair_args {-sequence {size vt_swap}} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
