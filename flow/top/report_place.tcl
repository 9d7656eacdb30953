# Placed top: timing, sizes and the checks that stop CI, then the DEF and netlist
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 3_place.sdc
estimate_parasitics -placement
set out $::env(TOP_OUT)
set failures {}

# Timing at both corners
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set total [total_negative_slack -max -corner $corner]
    puts [format "top timing %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner $setup $total $hold]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 300 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1

# Constraints: no endpoint may go untimed
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out.check_setup.txt
set file [open $out.check_setup.txt]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
    puts $gaps
    lappend failures "check_setup reports untimed or unclocked points"
}

# Sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "top size: %d cells, %d SLVT (%.1f%%), cell area with taps %.0f um2, lanes %.0f um2, die %.3f x %.3f um" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $std_area $macro_area \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "top utilization: %.1f%% of the core less the lanes" [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
if {$slvt > 0.28 * $cells} {
    lappend failures "SLVT share over 28%"
}

# Lanes: placed and fixed, R0 in the west and MY in the east, inside the die and apart
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]}]
    set expected [expr {$west ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        lappend failures "lane $name is [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
        lappend failures "lane $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "lane $name leaves the die"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "lanes $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}

# Spine units: where the placer put each unit's cells
set units [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^((?:g_port\[\d\]\.)?u_[a-z_]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
dict for {unit places} $units {
    set xs [lsort -real [lmap place $places {lindex $place 0}]]
    set ys [lsort -real [lmap place $places {lindex $place 1}]]
    set middle [expr {[llength $places] / 2}]
    puts [format "top unit %-28s %6d cells, median at %6.1f %6.1f um, y from %6.1f to %6.1f um" $unit [llength $places] \
        [lindex $xs $middle] [lindex $ys $middle] [lindex $ys [expr {[llength $ys] / 10}]] [lindex $ys [expr {[llength $ys] * 9 / 10}]]]
}

# Supplies: every supply pin on its net, and each net one connected grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
        }
    }
}
if {$open} {
    lappend failures "$open supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# Bump sites for the sign-off's drop analysis
source [file join [file dirname [info script]] bump_sites.tcl]

# Layout for the project's checks and sign-off, netlist for the equivalence check
write_def $out.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $out.v

if {[llength $failures]} {
    foreach failure $failures {
        puts "top check failed: $failure"
    }
    file delete $out.def
    exit 1
}
puts "top checks passed"
