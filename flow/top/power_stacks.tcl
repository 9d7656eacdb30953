# Via stacks from the M8 mesh down to every M5 strap of the same rail, in the spine and in the
# lanes. The generated stacks would put a pad as wide as the M5 strap on M7, on or beside a track
# that belongs to the chip, so we build each stack by hand: V5 at the strap's centre, a short M6
# jog along an M6 track, then V6 and V7 on the nearest free M7 track.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

set m6_grid [$block findTrackGrid $m6]
set m6_rows [$m6_grid getGridY]
set m7_tracks [$block findTrackGrid $m7]
set m7_free [lsort -integer [$m7_tracks getGridX]]

set half_m6 [expr {[$m6 getWidth] / 2}]
set half_m7 [expr {[$m7 getWidth] / 2}]
set pad_reach [expr {round(0.035 * $dbu)}]
set lane_step $::env(POWER_STACK_ROW_STEP)
set spine_step $::env(SPINE_STACK_ROW_STEP)

# Port band
# Every wire of a fabric port that lands over a north lane runs on M6 into the spine, across
# the lane's inner strap columns near the north edge, and global routing overflowed on M6 at
# the innermost column (run rse_top-21). The lane straps there get one stack at the middle of
# each bar, as the spine's straps do. With no stacks there at all (rse_top-22 to rse_top-26),
# those straps carried their current up to 40 um and the drop next to the spine reached 3.1%.
set die_top [[$block getDieArea] yMax]
set band_bottom [expr {$die_top - round($::env(PORT_BAND_HEIGHT) * $dbu)}]
set band_reach [expr {round($::env(PORT_BAND_LANE_EDGE) * $dbu)}]

# Next to the spine the M6 demand is highest, since every wire from a pin further out crosses
# there, and the stacks' jogs still left 17 tracks of overflow (rse_top-28). The innermost
# strap of each rail takes no stacks in the north 15 um; it is fed from the bars below, as the
# drop check allows (rse_top-29).
set inner_reach [expr {round($::env(PORT_BAND_INNER_EDGE) * $dbu)}]
set inner_top [expr {$die_top - round($::env(PORT_BAND_INNER_HEIGHT) * $dbu)}]

# M5 shapes of a rail, each with the M6 row step of its stacks: the spine's straps and the
# lanes' supply pins.
proc rail_m5_boxes {net m5 spine_step lane_step} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spine_step {}]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        set orientation [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m5} {
                    continue
                }
                switch $orientation {
                    R0 {
                        set x_low [expr {[$outline xMin] + [$shape xMin]}]
                        set x_high [expr {[$outline xMin] + [$shape xMax]}]
                    }
                    MY {
                        set x_low [expr {[$outline xMax] - [$shape xMax]}]
                        set x_high [expr {[$outline xMax] - [$shape xMin]}]
                    }
                    default {
                        error "[$inst getName] is placed $orientation, only R0 and MY are expected"
                    }
                }
                set spine_edge [expr {$orientation eq "R0" ? [$outline xMax] : [$outline xMin]}]
                set to_spine [expr {min(abs($x_low - $spine_edge), abs($x_high - $spine_edge))}]
                lappend boxes [list $x_low [expr {[$outline yMin] + [$shape yMin]}] \
                    $x_high [expr {[$outline yMin] + [$shape yMax]}] $lane_step $to_spine]
            }
        }
    }
    return $boxes
}

proc rail_m8_boxes {net m8} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# The free M7 track nearest to x.
proc nearest_free_track {x m7_free} {
    set low 0
    set high [expr {[llength $m7_free] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $m7_free $middle] < $x} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set below [lindex $m7_free $low]
    set above [lindex $m7_free $high]
    return [expr {abs($x - $below) <= abs($above - $x) ? $below : $above}]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set m8_boxes [rail_m8_boxes $net $m8]
    set stacks 0
    foreach strap [rail_m5_boxes $net $m5 $spine_step $lane_step] {
        lassign $strap x5_low y5_low x5_high y5_high row_step to_spine
        set in_band [expr {$to_spine ne {} && $to_spine < $band_reach}]
        set x5 [expr {($x5_low + $x5_high) / 2}]
        set x7 [nearest_free_track $x5 $m7_free]
        foreach bar $m8_boxes {
            lassign $bar x8_low y8_low x8_high y8_high
            if {$x5 < $x8_low || $x5 > $x8_high} {
                continue
            }
            set rows {}
            foreach y $m6_rows {
                if {$y - $pad_reach >= max($y5_low, $y8_low) && $y + $pad_reach <= min($y5_high, $y8_high)} {
                    lappend rows $y
                }
            }
            set step $row_step
            if {$in_band && $y8_high > $band_bottom} {
                if {$to_spine < $inner_reach && $y8_low > $inner_top} {
                    continue
                }
                set step $spine_step
            }
            for {set i [expr {[llength $rows] % $step / 2}]} {$i < [llength $rows]} {incr i $step} {
                set y [lindex $rows $i]
                odb::dbSBox_create $swire $via56 $x5 $y STRIPE
                odb::dbSBox_create $swire $m6 [expr {min($x5, $x7) - $pad_reach}] [expr {$y - $half_m6}] \
                    [expr {max($x5, $x7) + $pad_reach}] [expr {$y + $half_m6}] STRIPE
                odb::dbSBox_create $swire $via67 $x7 $y STRIPE
                odb::dbSBox_create $swire $m7 [expr {$x7 - $half_m7}] [expr {$y - $pad_reach}] \
                    [expr {$x7 + $half_m7}] [expr {$y + $pad_reach}] STRIPE
                odb::dbSBox_create $swire $via78 $x7 $y STRIPE
                incr stacks
            }
        }
    }
    puts "power stacks $net_name $stacks"
}
