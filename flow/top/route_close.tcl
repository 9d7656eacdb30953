# The router can stop with a marker or two left where more nets meet than there are tracks
# (the spine's north-east corner, under port 1's read data). A further call goes on from the
# wires that it left, so the router is called again, at most three times, until its report
# holds no marker.
proc close_route {} {
    for {set call 0} {$call < 3} {incr call} {
        set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
        set markers [regexp -all {violation type:} [read $file]]
        close $file
        if {$markers == 0} {
            return
        }
        puts "top route: $markers markers left, routing again"
        detailed_route {*}$::all_args
    }
}
close_route

# Repair on extracted wires, then close the route again where the repair left markers
source $::env(TOP_ROUTED_REPAIR)
close_route
