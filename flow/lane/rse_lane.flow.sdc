# rse_lane constraints for place and route
source $::env(LANE_SDC_DIR)/rse_lane.func.sdc

# Test controls stay free in the flow, so that scan paths are timed at the functional clock
# and get their hold repair; sign-off holds them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
