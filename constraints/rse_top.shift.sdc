# rse_top scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Shift holds both test inputs high. test_mode opens every clock gate, the AXI4-Lite one
# included, so the lite registers shift on clk and lite_clk is not defined here.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate. They sit inside the
# lanes and are loaded here only when the lane is timed from its netlist.
foreach macro {fakeram7_64x256 fakeram7_64x28} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views]} {
        set_timing_derate -early -cell_delay 0.90 $views
        set_timing_derate -late -cell_delay 1.10 $views
    }
}

source /opt/signoff/sdc.tcl

# every port but the clock
set outside [at_mean_arrival clk]
set data_in [get_ports -filter "direction == input" {f0_* f1_* snp_* lite_* rst_n scan_en test_mode scan_in*}]
set data_out [all_outputs]
set_input_delay {*}$outside -max 3000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 3000 $data_out
set_output_delay {*}$outside -min 0 $data_out
