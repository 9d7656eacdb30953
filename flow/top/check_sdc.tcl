# Every name in the top's constraints must match something in the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 3_place.sdc

# Each query is run once more for each of its patterns, so that a pattern that matches
# nothing is found even where others in the same list match.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [checked_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $options $pattern"
                }
            }
        }
        checked_QUERY {*}$args
    }]
}

set failed 0
foreach mode {func shift} {
    set ::unmatched {}
    read_sdc $::env(TOP_SDC_DIR)/rse_top.$mode.sdc
    foreach miss [lsort -unique $::unmatched] {
        puts "top check failed: rse_top.$mode.sdc: $miss matches nothing"
        incr failed
    }
}
if {$failed} {
    exit 1
}
puts "top constraints: every name matches"
