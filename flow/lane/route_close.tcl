# Markers left by the detailed route
# At the corner of a data macro, where the lowest pins of the macro and of its tag macro meet,
# the router can stop with a short or a spacing marker between two nets, and a further call on
# the same wires leaves them (release build, two nets at 53.65 um by 129.9 and 130.3 um). The
# wires of the nets that a marker names are taken out and routed again, at most three times,
# until the report holds no marker.
proc close_route {} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 3} {incr round} {
        set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
        set report [read $file]
        close $file
        set names [lsort -unique [regexp -all -inline -- {net:[^ \n]+} $report]]
        if {$names eq ""} {
            return
        }
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "lane route: [regexp -all {violation type:} $report] markers on [llength $names] nets, routing them again"
        detailed_route {*}$::all_args
    }
}
close_route

# Repair on extracted wires. The detailed route step applies no dont-use list, so it is set
# first.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LANE_ROUTED_REPAIR)
close_route
