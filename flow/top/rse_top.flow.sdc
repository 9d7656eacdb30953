# rse_top constraints for place and route
source $::env(TOP_SDC_DIR)/rse_top.func.sdc

# Test controls stay free in the flow, so that scan paths are timed at the functional clock
# and get their hold repair. Sign-off holds them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Sign-off holds both test inputs constant in every mode, so the flow leaves out their setup at
# the functional clock. Their hold and their buffer trees are still repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Lane chains reach their scan pins through an AND with scan_en. Sign-off's func mode holds the
# gate closed, and only shift mode at 10 ns times these paths, so their setup at the functional
# clock is left out. Their hold to the ports is still repaired.
set_false_path -setup -through [get_pins u_lane*/scan_out*]

# In the flat design the lanes' registers, clocked about 28 ps after the spine's at the slow
# corner, move the mean arrival that the port budgets count from 17.4 ps later (run flat-01).
# The flow therefore times the main clock's inputs 20 ps later than their budgets, so that
# their paths close flat as well as at this level.
set_input_delay {*}$outside -max 420 $fabric_in
set_input_delay {*}$outside -max 520 $snoop_in
set_input_delay {*}$outside -max 420 [get_ports lite_clken]
set_input_delay {*}$outside -max 420 $misc_in

# The fabric ports' data clock gates are split by location before the tree (gate_split.tcl),
# and each copy is then clocked 130 to 150 ps ahead of its registers, where ideal clocks time
# the enable against the registers' own edge. Placement and its repair see an early edge here,
# so that they keep each enable's path from its ready input short. At the copies' own lead the
# routed top kept 5.6 ps of setup, and at the unsplit gate's lead of 250 ps 21.2 ps (trials
# rse_top-20-t7 and -t6). The tree's own arrivals replace it once the tree is built.
# The steering's read data gates are not split, since their enables come from the ports'
# beat registers, but they stand at the root of as deep a branch. Their enables missed by 80 ps
# after the tree when placement saw them on the registers' edge (run rse_top-22), and splitting
# every gate of more than 256 registers made the whole tree 65 ps deeper (run rse_top-23).
set early_gates [get_pins {g_port*.u_wb_queue.u_data_gate.u_icg/CLK g_port*.u_port_in.u_data_gate.u_icg/CLK
    g_port*.u_steering.u_data_gate.u_icg/CLK}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $early_gates
} else {
    set_clock_latency -250 $early_gates
}
