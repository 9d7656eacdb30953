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

# Repair on extracted wires. The detailed route step applies no dont-use list, and without it
# the repair took the barred hold buffers (HB1xp67, HB2xp67), so the list is set first.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_ROUTED_REPAIR)

# Sign-off asks for a buffer at every port that switches, and the repairs take out port
# buffers that do not pay for themselves, which left three inputs driving logic directly
# (f0_wready, f1_rvalid, lite_wdata[4]). Each such input gets a buffer back, and its net is
# routed again. No repair runs after this, so the buffer is sized for the longest of these
# nets: a BUFx2 on f0_arready (28 fF up the spine to the fill arbiter's clock gate) left that
# enable 18.6 ps short at sign-off.
set block [ord::get_db_block]
set direct {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            lappend direct [$net getName]
            break
        }
    }
}
puts "top route: [llength $direct] inputs without a buffer: $direct"
if {[llength $direct]} {
    global_route -start_incremental
    foreach name $direct {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -net $name -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name port_buffer
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
}

# The route is closed again where the repair or the buffers left markers.
close_route
