# Flat setup and hold of rse_top and its lanes at one mode and corner
source [file join [file dirname [info script]] flat_load.tcl]

set report $::env(FLAT_REPORT)
set failed 0

# Setup and hold
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        flat_fail "no $check path"
    }
    set path [lindex $paths 0]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [format "flat %s %s %s WNS %+.1f ps TNS %.1f ps endpoints %d" $mode $corner $check $worst $total \
        [sta::endpoint_count]]
    puts "flat $mode $corner $check worst $from -> $to"
    if {$worst < 0} {
        incr failed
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
