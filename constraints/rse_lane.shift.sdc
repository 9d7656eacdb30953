# rse_lane scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Every flop shifts and every clock gate is held open while the chains load and unload.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set_load 5 [all_outputs]

# Port drivers
# Left out of the timing views for the top, as in the functional mode.
if {![info exists ::rse_view_sdc]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Partition budgets
# The top's scan ports get 3 ns of the 10 ns shift period, and the lane's ports take the same
# share on its side. Early budgets are those of the functional mode, since hold does not scale.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late 3000
set input_early 30
set output_late 3000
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
