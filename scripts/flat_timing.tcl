# Flat setup and hold of rse_top and its lanes at one mode and corner
source [file join [file dirname [info script]] flat_load.tcl]

set report $::env(FLAT_REPORT)
set failed 0

# Path groups
set lane_inputs [get_pins -filter "direction == input" u_lane*/*]
set lane_outputs [get_pins -filter "direction == output" u_lane*/*]
set lane_registers [get_cells [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] u_lane*]]

# The SRAM macros have a typical view alone, so slack on their paths is an estimate.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*" *]
if {[llength $macros] != 36} {
    flat_fail "[llength $macros] SRAM macros found, 36 expected"
}

# Setup and hold, over all paths, then over those inside the lanes, across a lane's edge and at
# the macros
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        flat_fail "no $check path"
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "flat %s %s %s WNS %+.1f ps TNS %.1f ps endpoints %d" $mode $corner $check $worst $total \
        [sta::endpoint_count]]
    set path [lindex $paths 0]
    puts "flat $mode $corner $check worst [get_full_name [get_property $path startpoint]] ->\
        [get_full_name [get_property $path endpoint]]"
    if {$worst < 0} {
        incr failed
    }

    set crossings [list "within lanes" [list -from $lane_registers -to $lane_registers] \
        "into lanes" [list -through $lane_inputs] "out of lanes" [list -through $lane_outputs] \
        "from macros" [list -from $macros] "into macros" [list -to $macros]]
    foreach {crossing selection} $crossings {
        set path [lindex [find_timing_paths {*}$selection -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            flat_fail "no $check path $crossing"
        }
        puts [format "flat %s %s %s %s %+.1f ps %s -> %s" $mode $corner $check $crossing [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Unconstrained endpoints
with_output_to_variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $text -> unconstrained
puts "flat $mode $corner unconstrained endpoints $unconstrained"
if {$unconstrained > 0} {
    incr failed
}

# Paths for the run record
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay max -group_path_count 50 -format end -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -group_path_count 50 -format end -digits 1
}
set file [open $report w]
puts $file $paths
close $file

if {$failed} {
    exit 1
}
