# Loads rse_top with its four lanes as netlists, for one mode and one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set libraries $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set sdc $::env(FLAT_SDC)

proc flat_fail {text} {
    puts "flat $::mode $::corner failed: $text"
    exit 1
}

# Every message of the readers counts against the run, so that nothing they skip goes unseen.
set ::flat_faults 0
proc flat_read {what args} {
    set output ""
    set refused [catch {with_output_to_variable output $args} message]
    foreach line [split $output \n] {
        if {[regexp {^(Warning|Error|\[(WARNING|ERROR) (STA|ORD|ODB)-)} $line]} {
            puts "flat $::mode $::corner: $what: $line"
            incr ::flat_faults
        }
    }
    if {$refused} {
        flat_fail "$what: $message"
    }
}

# Inputs
foreach file [concat $libraries $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
    if {![file readable $file]} {
        flat_fail "missing $file"
    }
}

# Libraries
# The kit's adder cells carry arcs between their own outputs, which the timer skips with a
# warning on every such arc.
suppress_msg 1212
foreach library $libraries {
    flat_read liberty read_liberty $library
}

# Netlists
flat_read netlist read_verilog $lane_netlist
flat_read netlist read_verilog $top_netlist
flat_read netlist link_design rse_top
set lanes [get_cells -filter "ref_name == rse_lane" *]
if {[llength $lanes] != 4} {
    flat_fail "[llength $lanes] lane instances found, 4 expected"
}

# Parasitics
flat_read parasitics read_spef $top_spef
foreach lane $lanes {
    flat_read parasitics read_spef -path [get_full_name $lane] $lane_spef
}

# Constraints
# The SDC is read as sign-off reads it, after the tree, from the project's root.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
flat_read constraints source $sdc
cd $here
set_propagated_clock [all_clocks]

if {$::flat_faults} {
    flat_fail "$::flat_faults messages from the readers"
}
