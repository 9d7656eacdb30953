# SLVT share and utilization of one level, from its layout or from its synthesized netlist

set level $::env(LEVEL_NAME)
set source $::env(LEVEL_SOURCE)
set slvt_limit $::env(LEVEL_SLVT_LIMIT)

proc level_fail {text} {
    puts "level $::level failed: $text"
    exit 1
}

# Inputs
set inputs [concat $::env(LEVEL_LEFS) $::env(LEVEL_FILE)]
if {$source eq "layout"} {
    lappend inputs $::env(LEVEL_NETLIST)
}
foreach file $inputs {
    if {![file readable $file]} {
        level_fail "missing $file"
    }
}

# Design
foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
switch $source {
    layout {
        read_def $::env(LEVEL_FILE)
    }
    netlist {
        read_verilog $::env(LEVEL_FILE)
        link_design $level
    }
    default {
        level_fail "unknown source $source"
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by kind
# Fill and tap cells are counted apart and left out of the cell count. Macros and hardened
# lanes are counted apart too.
set cells 0
set slvt 0
set fill 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set halo_area 0.0
set halo [expr {$source eq "netlist" ? $::env(LEVEL_HALO) : {0 0}}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    switch [$master getType] {
        CORE_SPACER {
            incr fill
        }
        CORE_WELLTAP {
            incr taps
            set tap_area [expr {$tap_area + $width * $height}]
        }
        BLOCK {
            incr macros
            set macro_area [expr {$macro_area + $width * $height}]
            set halo_area [expr {$halo_area + ($width + 2 * [lindex $halo 0]) * ($height + 2 * [lindex $halo 1])}]
        }
        default {
            incr cells
            set cell_area [expr {$cell_area + $width * $height}]
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
if {$cells == 0} {
    level_fail "no cells in $::env(LEVEL_FILE)"
}

# Cells of the netlist
# The final netlist leaves out fill and taps, so its instance count must equal the layout's
# cells and macros.
if {$source eq "layout"} {
    set listed 0
    set netlist [open $::env(LEVEL_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master] && $master ne "module"} {
            incr listed
        }
    }
    close $netlist
    if {$listed != $cells + $macros} {
        level_fail "$::env(LEVEL_NETLIST) lists $listed cells, the layout $cells cells and $macros macros"
    }
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
puts [format "level %s SLVT %d of %d cells, %.1f%% (limit %s%%), from the %s, %d fill and %d tap cells left out" \
    $level $slvt $cells $share $slvt_limit $source $fill $taps]

# Utilization
# The layout counts cells with taps over the core less the macros. A synthesized netlist has
# no taps yet, and each macro blocks its outline with the halo all round.
if {[info exists ::env(LEVEL_UTILIZATION_PLAN)]} {
    if {$source eq "layout"} {
        set core [$block getCoreArea]
        set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
        set used [expr {$cell_area + $tap_area}]
        set free [expr {$core_area - $macro_area}]
        set counted "cells and taps over the core less the macros"
    } else {
        lassign $::env(LEVEL_CORE_AREA) x0 y0 x1 y1
        set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set used $cell_area
        set free [expr {$core_area - $halo_area}]
        set counted "cells over the core less the macros and their halos"
    }
    set utilization [expr {100.0 * $used / $free}]
    puts [format "level %s utilization %.1f%% (%.0f of %.0f um2, %s; plan %s%%)" \
        $level $utilization $used $free $counted $::env(LEVEL_UTILIZATION_PLAN)]
}

if {$share > $slvt_limit} {
    exit 1
}
