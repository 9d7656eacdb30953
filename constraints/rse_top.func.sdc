# rse_top functional mode (ps, fF)

# main clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# The clock gate passes every second rising edge of clk while lite_clken is high, so lite_clk is
# defined on the gate's output with edges 1, 2 and 5 of clk. Both clocks share one tree and every
# crossing between them is timed as a synchronous path.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_lite_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# mode
# Scan is off in functional mode, so both test inputs are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# fabric ports 0 and 1
set outside [at_mean_arrival clk]
set fabric_in [get_ports -filter "direction == input" {f0_* f1_*}]
set fabric_out [get_ports -filter "direction == output" {f0_* f1_*}]
set_input_delay {*}$outside -max 400 $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in
set_output_delay {*}$outside -max 400 $fabric_out
set_output_delay {*}$outside -min 0 $fabric_out

# snoop port
set snoop_in [get_ports -filter "direction == input" snp_*]
set snoop_out [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$outside -max 500 $snoop_in
set_input_delay {*}$outside -min 0 $snoop_in
set_output_delay {*}$outside -max 500 $snoop_out
set_output_delay {*}$outside -min 0 $snoop_out

# AXI4-Lite phase
set_input_delay {*}$outside -max 400 [get_ports lite_clken]
set_input_delay {*}$outside -min 0 [get_ports lite_clken]

# reset, test and interrupt
set misc_in [get_ports {rst_n scan_en test_mode scan_in*}]
set misc_out [get_ports {irq scan_out*}]
set_input_delay {*}$outside -max 400 $misc_in
set_input_delay {*}$outside -min 0 $misc_in
set_output_delay {*}$outside -max 400 $misc_out
set_output_delay {*}$outside -min 0 $misc_out

# AXI4-Lite slave
set lite_outside [at_mean_arrival lite_clk]
set lite_in [get_ports -filter "direction == input" {lite_a* lite_w* lite_bready lite_rready lite_rst_n}]
set lite_out [get_ports -filter "direction == output" lite_*]
set_input_delay {*}$lite_outside -max 800 $lite_in
set_input_delay {*}$lite_outside -min 0 $lite_in
set_output_delay {*}$lite_outside -max 800 $lite_out
set_output_delay {*}$lite_outside -min 0 $lite_out
