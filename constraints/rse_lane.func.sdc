# rse_lane functional mode (ps, fF)

# Main clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan and clock-gate test controls are static in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Port loads
# Each output drives about 20 um of spine wire and one repeater input.
set_load 5 [all_outputs]

# Port drivers
# Spine repeaters drive every input. Timing views for the top are read with rse_view_sdc set,
# because the view writer would add this cell into each arc and the top adds its own.
if {![info exists ::rse_view_sdc]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Partition budgets
# Inputs leave spine registers and outputs end in spine registers, so each side of the lane
# edge gets half the period, in both orientations of the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late 468
set input_early 30
set output_late 468
set output_early 0

# Clock, reset and test
set_input_delay {*}$outside -max $input_late [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min $input_early [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_late [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {scan_out[*]}]

# Line input
set_input_delay {*}$outside -max $input_late [get_ports {in_valid in_fill in_error in_locked in_data[*] in_tags[*] in_entry[*] in_fill_id[*]}]
set_input_delay {*}$outside -min $input_early [get_ports {in_valid in_fill in_error in_locked in_data[*] in_tags[*] in_entry[*] in_fill_id[*]}]
set_output_delay {*}$outside -max $output_late [get_ports in_credit]
set_output_delay {*}$outside -min $output_early [get_ports in_credit]

# Result
set_output_delay {*}$outside -max $output_late [get_ports {out_valid out_changed out_error out_data[*] out_tags[*] out_entry[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {out_valid out_changed out_error out_data[*] out_tags[*] out_entry[*]}]
set_input_delay {*}$outside -max $input_late [get_ports out_credit]
set_input_delay {*}$outside -min $input_early [get_ports out_credit]

# Fill request
set_output_delay {*}$outside -max $output_late [get_ports {fill_valid fill_addr[*] fill_id[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {fill_valid fill_addr[*] fill_id[*]}]
set_input_delay {*}$outside -max $input_late [get_ports fill_ready]
set_input_delay {*}$outside -min $input_early [get_ports fill_ready]

# Configuration
set_input_delay {*}$outside -max $input_late [get_ports {cfg_heap_base[*] cfg_heap_limit[*] cfg_bitmap_base[*] cfg_flush}]
set_input_delay {*}$outside -min $input_early [get_ports {cfg_heap_base[*] cfg_heap_limit[*] cfg_bitmap_base[*] cfg_flush}]

# Events and idle
set_output_delay {*}$outside -max $output_late [get_ports {evt_revoked[*] evt_miss[*] evt_fill evt_fill_error idle}]
set_output_delay {*}$outside -min $output_early [get_ports {evt_revoked[*] evt_miss[*] evt_fill evt_fill_error idle}]

# Macro clock branch
# The tree will clock the SRAMs about 60 ps ahead of the registers, so that their 50 ps input
# hold is met by skew and not by buffers. Until the tree exists, the ideal clock carries that
# offset at the macro clock pins; a propagated clock replaces it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -60 [get_pins *u_macro/clk]
}
