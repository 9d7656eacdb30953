# Clock arrival at the registers and macros of the top and of each lane, at one mode and corner
source [file join [file dirname [info script]] flat_load.tcl]

# Arrivals
# A pin's arrival is taken midway between its early and late arrival of the rising edge, so
# that the derates do not count as skew.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc summary {times} {
    if {![llength $times]} {
        return "none"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%d, %.1f to %.1f ps, mean %.1f" [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean
}

# Registers and macros of each level, by clock
set lanes [lsort [lmap lane [get_cells -filter "ref_name == rse_lane" *] {get_full_name $lane}]]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    array unset times
    foreach part [concat top $lanes] {
        set times($part,registers) {}
        set times($part,macros) {}
    }
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
            continue
        }
        set part top
        regexp {^(u_lane\d+)/} [get_full_name $pin] -> part
        set kind registers
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind macros
        }
        lappend times($part,$kind) [arrival $pin]
    }

    # Arrivals by level
    foreach part [concat top $lanes] {
        if {![llength $times($part,registers)] && ![llength $times($part,macros)]} {
            continue
        }
        set entry ""
        if {$part ne "top"} {
            set entry [format "clock pin %.1f ps, " [arrival [get_pins $part/clk]]]
        }
        puts "flat $mode $corner clock $clock $part ${entry}registers [summary $times($part,registers)],\
            macros [summary $times($part,macros)]"
    }

    # Skew of each lane's registers against the top's
    set top $times(top,registers)
    if {![llength $top]} {
        continue
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    foreach part $lanes {
        set registers $times($part,registers)
        if {![llength $registers]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set all [concat $top $registers]
        puts [format "flat %s %s clock %s skew %s against top: means %+.1f ps, registers %.1f ps apart" \
            $mode $corner $clock $part [expr {$mean - $top_mean}] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}
