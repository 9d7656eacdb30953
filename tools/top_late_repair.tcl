# Hold repair of the routed top after the layout's hook has moved the registers that start late
# paths to a faster flavour, sourced by that hook. laypnr's repair_routed_timing extracts,
# repairs, routes again and undoes a round that made things worse. Hold is repaired to the same
# 25 ps as in top_routed_repair.tcl, at the ends that miss, and both the repair and its hold
# step aim to keep 15 ps of setup in hand, so that the hold repair does not take back on those
# paths what the faster registers gained. Setup is repaired by sizing and threshold swaps only,
# so that no repeater tree is rebuilt.
repair_routed_timing -setup_margin 15 -hold_margin 25 \
    -hold_args [concat $::env(TOP_HOLD_ARGS) -setup_margin 15] \
    -skip_design -repair_args {-sequence {size vt_swap}} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
