# Bump sites of the two rails on the M9 straps, for the sign-off's power sources. Each rail's
# sites lie on its own 50 um grid: every second strap of the rail, 50 um apart along it, with
# the ground grid half a pitch up from the supply grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set edge [expr {round($::env(BUMP_EDGE) * $dbu)}]

set lines {}
foreach net_name {VDD VSS} shift {0 1} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set sites {}
    for {set strap 0} {$strap < [llength $centres]} {incr strap 2} {
        set x [lindex $centres $strap]
        for {set y [expr {[$die yMin] + $edge + $shift * $pitch / 2}]} {$y <= [$die yMax] - $edge} {incr y $pitch} {
            lappend sites [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    lappend lines "sources.$net_name = \[[join $sites {, }]\]"
    puts "top bumps $net_name: [llength $sites] sites on [expr {([llength $centres] + 1) / 2}] of [llength $centres] M9 straps"
}
set file [open $::env(TOP_OUT).bumps.toml w]
puts $file [join $lines \n]
close $file
