# Stations, layers, feedthroughs and track use of the top's long buses, read from the routed DEF

foreach lef $::env(BUS_LEFS) {
    read_lef $lef
}
read_def $::env(BUS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(BUS_OUT)
file mkdir $out_dir
set report [open [file join $out_dir bus_report.txt] w]

proc say {line} {
    puts $::report $line
    puts $line
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Lanes and spine
set lanes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rse_lane"} {
        dict set lanes [$inst getName] $inst
    }
}
if {[dict size $lanes] != 4} {
    error "found [dict size $lanes] lane instances, expected 4"
}
set lane_box [dict create]
dict for {name inst} $lanes {
    set box [$inst getBBox]
    dict set lane_box $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    say "lane $name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
}
set die [$block getDieArea]
set spine_low [lindex [dict get $lane_box u_lane0] 2]
set spine_high [lindex [dict get $lane_box u_lane2] 0]
set channel_low [lindex [dict get $lane_box u_lane1] 3]
set channel_high [lindex [dict get $lane_box u_lane0] 1]
say "spine x [um $spine_low] to [um $spine_high], channels y [um $channel_low] to [um $channel_high]"

# Regions: the lane columns and the spine across, the north half, the channels' level and the
# south half along. The spine at the channels' level is its middle.
proc x_region {x} {
    if {$x < $::spine_low} {
        return west
    } elseif {$x > $::spine_high} {
        return east
    }
    return spine
}

proc region_of {x y} {
    set column [x_region $x]
    if {$y >= $::channel_low && $y <= $::channel_high} {
        return [expr {$column eq "spine" ? "spine-middle" : "$column-channel"}]
    } elseif {$y > $::channel_high} {
        return $column-north
    }
    return $column-south
}

# Cell kinds
set kinds [dict create]
proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::kinds $name]} {
        if {$name eq "rse_lane"} {
            set kind lane
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
            set kind flop
        } elseif {[regexp {^(ICG|TIE|TAP|FILL|DECAP)} $name]} {
            set kind stop
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
            set kind repeater
        } else {
            set kind gate
        }
        dict set ::kinds $name $kind
    }
    return [dict get $::kinds $name]
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "in" && [$iterm isInputSignal]} {
            lappend found $iterm
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Register name without its bit and the synthesis suffix, as a label for a station
proc register_of {inst} {
    set name [plain_name $inst]
    regsub {\$.*$} $name "" name
    regsub {\[\d+\]$} $name "" name
    return $name
}

# Tracing. A search walks the netlist from a lane pin or a port, backward against the signal or
# forward with it. Combinational cells cost nothing and a flop costs one station, so the search
# runs level by level in station count. It ends at the goals, which are ports ("port NAME") or
# the first flop of a unit ("unit PREFIX"). It never enters a lane, and never follows a scan or
# clock pin.
proc goal_flop {inst goals} {
    set name [plain_name $inst]
    foreach goal $goals {
        if {[lindex $goal 0] eq "unit" && [string first [lindex $goal 1] $name] == 0} {
            return $goal
        }
    }
    return ""
}

proc trace {direction start goals {limit 6}} {
    set parent [dict create $start {}]
    set level [list $start]
    set found [dict create]
    for {set cost 0} {$cost <= $limit && [llength $level] > 0} {incr cost} {
        set next {}
        for {set index 0} {$index < [llength $level]} {incr index} {
            set net [lindex $level $index]
            set steps {}
            foreach bterm [$net getBTerms] {
                set goal [list port [$bterm getName]]
                if {$goal in $goals && ![dict exists $found $goal]} {
                    dict set found $goal [list $cost $net ""]
                }
            }
            foreach iterm [$net getITerms] {
                if {$direction eq "back" && ![$iterm isOutputSignal]} {
                    continue
                }
                if {$direction eq "forward" && ![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [kind_of $inst]
                set pin [[$iterm getMTerm] getName]
                if {$kind in {lane stop}} {
                    continue
                }
                if {$kind eq "flop"} {
                    if {$direction eq "forward" && $pin ne "D"} {
                        continue
                    }
                    set goal [goal_flop $inst $goals]
                    if {$goal ne ""} {
                        if {![dict exists $found $goal]} {
                            dict set found $goal [list $cost $net $inst]
                        }
                        continue
                    }
                    if {$direction eq "back"} {
                        set through [list [[$inst findITerm D] getNet]]
                    } else {
                        set through [lmap term [signal_pins $inst out] {$term getNet}]
                    }
                    foreach other $through {
                        lappend steps $other $inst 1
                    }
                } else {
                    set side [expr {$direction eq "back" ? "in" : "out"}]
                    foreach term [signal_pins $inst $side] {
                        lappend steps [$term getNet] "" 0
                    }
                }
            }
            foreach {other station extra} $steps {
                if {$other eq "NULL" || $other eq "" || [dict exists $parent $other]} {
                    continue
                }
                if {[$other getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                dict set parent $other [list $net $station]
                if {$extra} {
                    lappend next $other
                } else {
                    lappend level $other
                }
            }
            if {[dict size $found] == [llength $goals]} {
                break
            }
        }
        if {[dict size $found] == [llength $goals]} {
            break
        }
        set level $next
    }

    # chains back to the start
    set result [dict create]
    dict for {goal hit} $found {
        lassign $hit cost net last
        set nets {}
        set stations {}
        while {$net ne ""} {
            lappend nets $net
            lassign [dict get $parent $net] previous station
            if {$station ne ""} {
                lappend stations $station
            }
            set net $previous
        }
        if {$direction eq "forward"} {
            set stations [lreverse $stations]
        }
        dict set result $goal [list $cost $stations $nets $last]
    }
    return $result
}

# Repeater trees. A bus wire that fans out through buffers and inverters takes the whole tree
# along, so that its wire lengths include every branch.
proc tree_of {net} {
    set root $net
    while 1 {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [kind_of $driver] ne "repeater"} {
            break
        }
        set input [lindex [signal_pins $driver in] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        set root [$input getNet]
    }
    set tree [list $root]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [kind_of $inst] eq "repeater"} {
                foreach term [signal_pins $inst out] {
                    if {[$term getNet] ne "NULL" && [$term getNet] ni $tree} {
                        lappend tree [$term getNet]
                    }
                }
            }
        }
    }
    return $tree
}

# Bus definitions. Each connection runs from a lane pin to its far end, and all connections of a
# bus share one row of the report. Ports are 0 (lanes 0 and 1) and 1 (lanes 2 and 3).
set buses {}
set connections [dict create]

proc connect {bus lane direction pin far} {
    if {$bus ni $::buses} {
        lappend ::buses $bus
    }
    dict lappend ::connections $bus [list $lane $direction $pin $far]
}

proc bits {name count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

foreach port {0 1} {
    set steering "g_port\[$port\].u_steering"
    set queue "g_port\[$port\].u_wb_queue"
    foreach lane [list u_lane[expr {2 * $port}] u_lane[expr {2 * $port + 1}]] {

        # read distribution
        for {set bit 0} {$bit < 512} {incr bit} {
            connect read$port $lane back in_data\[$bit\] [list port f${port}_rdata\[$bit\]]
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            connect read$port $lane back in_tags\[$bit\] [list port f${port}_ruser\[$bit\]]
        }
        foreach pin [concat in_valid in_fill in_error in_locked [bits in_entry 5] [bits in_fill_id 2]] {
            connect read$port $lane back $pin [list unit $steering]
        }

        # write-back
        for {set bit 0} {$bit < 512} {incr bit} {
            connect writeback$port $lane forward out_data\[$bit\] [list port f${port}_wdata\[$bit\]]
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            connect writeback$port $lane forward out_tags\[$bit\] [list port f${port}_wuser\[$bit\]]
        }
        foreach pin [concat out_valid out_changed out_error [bits out_entry 5]] {
            connect writeback$port $lane forward $pin [list unit $queue]
        }

        # fill requests, whose line address is byte address bits 47 to 6
        for {set bit 0} {$bit < 42} {incr bit} {
            connect fill$port $lane forward fill_addr\[$bit\] [list port f${port}_araddr\[[expr {$bit + 6}]\]]
        }
        for {set bit 0} {$bit < 2} {incr bit} {
            connect fill$port $lane forward fill_id\[$bit\] [list port f${port}_arid\[$bit\]]
        }
        connect fill$port $lane forward fill_valid [list port f${port}_arvalid]
        connect fill$port $lane back fill_ready [list unit g_port\[$port\]]

        # credits
        connect credit$port $lane forward in_credit [list unit $steering]
        connect credit$port $lane back out_credit [list unit $queue]
    }
}

# configuration and events
foreach lane [dict keys $lanes] {
    foreach pin [concat [bits cfg_heap_base 48] [bits cfg_heap_limit 48] [bits cfg_bitmap_base 42] cfg_flush] {
        connect config $lane back $pin {unit u_regs}
    }
    foreach pin [concat [bits evt_revoked 3] [bits evt_miss 3] evt_fill evt_fill_error idle] {
        connect events $lane forward $pin {unit u_completion}
    }
}

# Trace every connection
set bus_nets [dict create]
set results [dict create]
foreach bus $buses {
    set started [clock seconds]
    set nets [dict create]
    foreach connection [dict get $connections $bus] {
        lassign $connection lane direction pin far
        set lane_inst [dict get $lanes $lane]
        set term [$lane_inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "$lane/$pin is not connected"
        }
        set found [trace $direction [$term getNet] [list $far]]
        if {![dict exists $found $far]} {
            error "no path from $lane/$pin to $far within six stations"
        }
        lassign [dict get $found $far] cost stations chain last
        foreach net $chain {
            dict set nets $net 1
        }
        set labels [lmap station $stations {register_of $station}]
        if {$last ne ""} {
            set end [register_of $last]
        } else {
            set end [lindex $far 1]
        }
        dict lappend results $bus [list $lane $pin $cost $labels $end $stations]
    }
    dict set bus_nets $bus [dict keys $nets]
    puts "traced $bus, [llength [dict get $connections $bus]] connections in [expr {[clock seconds] - $started}] s"
}

# Snoop path, west pins to the table compare and back
set snoop_goals [lmap pin [bits snp_addr 42] {list port $pin}]
lappend snoop_goals {port snp_valid}
set snoop_response [trace back [[$block findBTerm snp_rsp_hit] getNet] $snoop_goals]
set nets [dict create]
foreach goal $snoop_goals {
    if {![dict exists $snoop_response $goal]} {
        error "no path from [lindex $goal 1] to snp_rsp_hit"
    }
    lassign [dict get $snoop_response $goal] cost stations chain
    foreach net $chain {
        dict set nets $net 1
    }
    dict lappend results snoop [list west [lindex $goal 1] $cost [lmap station $stations {register_of $station}] \
        snp_rsp_hit $stations]
}
foreach pin [bits snp_done_addr 42] {
    set found [trace back [[$block findBTerm $pin] getNet] {{unit g_port}}]
    if {![dict exists $found {unit g_port}]} {
        error "no path from the pending writes to $pin"
    }
    lassign [dict get $found {unit g_port}] cost stations chain last
    foreach net $chain {
        dict set nets $net 1
    }
    dict lappend results snoop [list west $pin $cost [lmap station $stations {register_of $station}] \
        [register_of $last] $stations]
}
lappend buses snoop
dict set bus_nets snoop [dict keys $nets]

# Stations per bus, lane and field, with the spread over the bits and where each station's flops
# were placed
say ""
foreach bus $buses {
    set groups [dict create]
    foreach row [dict get $results $bus] {
        lassign $row lane pin cost labels end stations
        regsub {\[\d+\]$} $pin "" field
        dict lappend groups [list $lane $field] $row
    }
    dict for {key rows} $groups {
        lassign $key lane field
        set costs [lsort -integer [lmap row $rows {lindex $row 2}]]
        set paths [lsort -unique [lmap row $rows {regsub -all {g_slot\[\d+\]} [join [lindex $row 3] " > "] {g_slot[*]}}]]
        set ends [lsort -unique [lmap row $rows {regsub {\[\d+\]$} [regsub -all {g_slot\[\d+\]} [lindex $row 4] {g_slot[*]}] {}}]]
        set places [dict create]
        foreach row $rows {
            set index 0
            foreach station [lindex $row 5] {
                set box [$station getBBox]
                dict set places $index [plain_name $station] \
                    [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                incr index
            }
        }
        set where {}
        dict for {index flops} $places {
            set counts [dict create]
            foreach region [dict values $flops] {
                dict incr counts $region
            }
            set parts {}
            foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
                lappend parts "$region $count"
            }
            lappend where [join $parts " "]
        }
        if {[llength $paths] == 1 && [lindex $paths 0] eq ""} {
            set paths {none}
        }
        say [format "stations %-10s %-7s %-16s bits %3d  stations %d..%d  ends %s  via %s  at %s" \
            $bus $lane $field [llength $rows] [lindex $costs 0] [lindex $costs end] \
            [join $ends ,] [join $paths " | "] [join $where ", "]]
    }
}

# Geometry. One pass over every routed wire of the top gathers the length per layer, the length
# on M6 and M7 over each lane, and the wires that cross each horizontal cut (vertical layers) and
# each vertical cut over the lane columns (horizontal layers).
set vertical_layers {M1 M3 M5 M7 M9}
set cut_step [expr {round(2.5 * $dbu)}]
set cuts_y {}
for {set y [expr {[$die yMin] + $cut_step}]} {$y < [$die yMax]} {incr y $cut_step} {
    lappend cuts_y $y
}
set cuts_x {}
foreach lane {u_lane0 u_lane2} {
    lassign [dict get $lane_box $lane] x_low y_low x_high
    for {set x [expr {$x_low + 2 * $cut_step}]} {$x < $x_high - $cut_step} {incr x [expr {2 * $cut_step}]} {
        lappend cuts_x $x
    }
}

proc overlap {low high from to} {
    set length [expr {min($high, $to) - max($low, $from)}]
    return [expr {$length > 0 ? $length : 0}]
}

set member [dict create]
dict for {bus nets} $bus_nets {
    foreach net $nets {
        foreach tree_net [tree_of $net] {
            dict lappend member $tree_net $bus
        }
    }
}
dict for {net owners} $member {
    dict set member $net [lsort -unique $owners]
}

set started [clock seconds]
set depth_step [expr {5 * $dbu}]
set depths [dict create]
set length [dict create]
set crossings [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set owners [list all]
    if {[dict exists $member $net]} {
        lappend owners {*}[dict get $member $net]
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set x_low [$shape xMin]
            set x_high [$shape xMax]
            set y_low [$shape yMin]
            set y_high [$shape yMax]
            set run [expr {max($x_high - $x_low, $y_high - $y_low) - min($x_high - $x_low, $y_high - $y_low)}]
            foreach owner $owners {
                dict incr length [list $owner $layer] $run
            }
            if {$layer in {M6 M7}} {
                dict for {lane box} $lane_box {
                    lassign $box lane_x_low lane_y_low lane_x_high lane_y_high
                    set over [expr {$layer eq "M7" ? [overlap $y_low $y_high $lane_y_low $lane_y_high] \
                        * ([overlap $x_low $x_high $lane_x_low $lane_x_high] > 0) : \
                        [overlap $x_low $x_high $lane_x_low $lane_x_high] \
                        * ([overlap $y_low $y_high $lane_y_low $lane_y_high] > 0)}]
                    if {$over > 0} {
                        if {$lane in {u_lane0 u_lane1}} {
                            set depth [expr {$layer eq "M7" ? $lane_x_high - ($x_low + $x_high) / 2 : $lane_x_high - $x_low}]
                        } else {
                            set depth [expr {$layer eq "M7" ? ($x_low + $x_high) / 2 - $lane_x_low : $x_high - $lane_x_low}]
                        }
                        set bin [expr {min($depth, $lane_x_high - $lane_x_low) / $depth_step}]
                        foreach owner $owners {
                            dict incr length [list $owner $layer $lane] $over
                            dict incr depths [list $owner $layer $bin] $over
                        }
                    }
                }
            }
            if {$layer in $vertical_layers && $y_high - $y_low > $x_high - $x_low} {
                set region [x_region [expr {($x_low + $x_high) / 2}]]
                set index 0
                foreach y $cuts_y {
                    if {$y > $y_low && $y < $y_high} {
                        foreach owner $owners {
                            dict incr crossings [list $owner $layer $region y $index]
                        }
                    }
                    incr index
                }
            } elseif {$layer ni $vertical_layers && $x_high - $x_low > $y_high - $y_low} {
                set index 0
                foreach x $cuts_x {
                    if {$x > $x_low && $x < $x_high} {
                        set region [region_of $x [expr {($y_low + $y_high) / 2}]]
                        foreach owner $owners {
                            dict incr crossings [list $owner $layer $region x $index]
                        }
                    }
                    incr index
                }
            }
        }
    }
}

puts "measured the routed wires in [expr {[clock seconds] - $started}] s"

# Supply at each cut: the layer's tracks in the region, less those that a power shape crossing
# the cut covers. M7's grid holds the free tracks only, so reserved tracks never count.
set power_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend power_boxes [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set supply_cache [dict create]

proc track_supply {layer axis region cut} {
    set key [list $layer $axis $region $cut]
    if {[dict exists $::supply_cache $key]} {
        return [dict get $::supply_cache $key]
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    set pitch [$tech_layer getPitch]
    set width [$tech_layer getWidth]
    if {$axis eq "y"} {
        set tracks [lsort -integer -unique [$grid getGridX]]
        switch $region {
            west { set low [$::die xMin]; set high $::spine_low }
            spine { set low $::spine_low; set high $::spine_high }
            east { set low $::spine_high; set high [$::die xMax] }
        }
    } else {
        set tracks [lsort -integer -unique [$grid getGridY]]
        switch [lindex [split $region -] 1] {
            south { set low [$::die yMin]; set high $::channel_low }
            channel { set low $::channel_low; set high $::channel_high }
            north { set low $::channel_high; set high [$::die yMax] }
        }
    }
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low + $width / 2 - 1}]] + 1}]
    set last [lsearch -sorted -integer -bisect $tracks [expr {$high - $width / 2}]]
    set blocked [dict create]
    set boxes [expr {[dict exists $::power_boxes $layer] ? [dict get $::power_boxes $layer] : {}}]
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$axis eq "y"} {
            if {$y_low >= $cut || $y_high <= $cut} {
                continue
            }
            set from $x_low
            set to $x_high
        } else {
            if {$x_low >= $cut || $x_high <= $cut} {
                continue
            }
            set from $y_low
            set to $y_high
        }
        set below [lsearch -sorted -integer -bisect $tracks [expr {$from - $pitch + $width / 2}]]
        set above [lsearch -sorted -integer -bisect $tracks [expr {$to + $pitch - $width / 2 - 1}]]
        for {set index [expr {max($below + 1, $first)}]} {$index <= min($above, $last)} {incr index} {
            dict set blocked $index 1
        }
    }
    set supply [expr {$last - $first + 1 - [dict size $blocked]}]
    dict set ::supply_cache $key $supply
    return $supply
}

# Lengths per bus and layer, and over the lanes
say ""
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach owner [concat $buses all] {
    set row {}
    set total 0
    foreach layer $layers {
        set value 0
        if {[dict exists $length [list $owner $layer]]} {
            set value [dict get $length [list $owner $layer]]
        }
        lappend row "$layer [format %.0f [expr {double($value) / $dbu}]]"
        incr total $value
    }
    if {$owner ne "all"} {
        set row [linsert $row 0 "nets [llength [dict get $bus_nets $owner]]"]
    }
    say [format "length %-10s total %8.0f um  %s" $owner [expr {double($total) / $dbu}] [join $row "  "]]
    set over {}
    foreach lane [lsort [dict keys $lanes]] {
        foreach layer {M6 M7} {
            if {[dict exists $length [list $owner $layer $lane]]} {
                lappend over "$lane $layer [format %.0f [expr {double([dict get $length [list $owner $layer $lane]]) / $dbu}]]"
            }
        }
    }
    if {[llength $over] > 0} {
        say [format "over-lane %-10s %s" $owner [join $over "  "]]
    }

    # How far over the lanes the wires reach from the spine-facing edge: 90% of the length, and all
    set reach {}
    foreach layer {M6 M7} {
        set bins [dict create]
        dict for {key value} $depths {
            if {[lrange $key 0 1] eq [list $owner $layer]} {
                dict set bins [lindex $key 2] $value
            }
        }
        if {[dict size $bins] == 0} {
            continue
        }
        set total [tcl::mathop::+ {*}[dict values $bins]]
        set sum 0
        set most ""
        foreach bin [lsort -integer [dict keys $bins]] {
            incr sum [dict get $bins $bin]
            if {$most eq "" && $sum >= 0.9 * $total} {
                set most [expr {($bin + 1) * 5}]
            }
        }
        set lane_width [expr {([lindex [dict get $lane_box u_lane0] 2] - [lindex [dict get $lane_box u_lane0] 0]) / $dbu}]
        set most [expr {min($most, $lane_width)}]
        set all [expr {min(($bin + 1) * 5, $lane_width)}]
        lappend reach [format "%s 90%% within %.0f um, all within %.0f um" $layer $most $all]
    }
    if {[llength $reach] > 0} {
        say [format "reach %-10s %s" $owner [join $reach "  "]]
    }
}

# Peak use of each cut family, with the supply at the peak
proc peak {owner layer region axis} {
    set best -1
    set best_index 0
    set count [llength [expr {$axis eq "y" ? $::cuts_y : $::cuts_x}]]
    for {set index 0} {$index < $count} {incr index} {
        set key [list $owner $layer $region $axis $index]
        set value [expr {[dict exists $::crossings $key] ? [dict get $::crossings $key] : 0}]
        if {$value > $best} {
            set best $value
            set best_index $index
        }
    }
    return [list $best $best_index]
}

say ""
set profile [open [file join $out_dir bus_cuts.csv] w]
puts $profile "axis,cut_um,region,layer,supply,[join [concat all $buses] ,]"
foreach axis {y x} {
    if {$axis eq "y"} {
        set regions {west spine east}
        set cut_layers {M3 M5 M7}
        set cuts $cuts_y
    } else {
        set regions {west-south west-channel west-north east-south east-channel east-north}
        set cut_layers {M2 M4 M6}
        set cuts $cuts_x
    }
    foreach region $regions {
        foreach layer $cut_layers {
            if {$region ni {spine west-channel east-channel} && $layer ne [lindex $cut_layers end]} {
                continue
            }
            lassign [peak all $layer $region $axis] used index
            set cut [lindex $cuts $index]
            set supply [track_supply $layer $axis $region $cut]
            set shares {}
            foreach bus $buses {
                set key [list $bus $layer $region $axis $index]
                if {[dict exists $crossings $key]} {
                    lappend shares "$bus [dict get $crossings $key]"
                }
            }
            say [format "cut %s %-12s %s peak at %s = %7s um  used %5d of %5d  %s" $axis $region $layer $axis \
                [um $cut] $used $supply [join $shares "  "]]
            for {set each 0} {$each < [llength $cuts]} {incr each [expr {$axis eq "y" ? 5 : 1}]} {
                if {$axis eq "x" && [x_region [lindex $cuts $each]] ne [lindex [split $region -] 0]} {
                    continue
                }
                set row [list $axis [um [lindex $cuts $each]] $region $layer [track_supply $layer $axis $region [lindex $cuts $each]]]
                foreach owner [concat all $buses] {
                    set key [list $owner $layer $region $axis $each]
                    lappend row [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
                }
                puts $profile [join $row ,]
            }
        }
    }
}
close $profile

# Peak of the spine's three vertical layers together
set best -1
foreach y $cuts_y index [lsort -integer [lmap y $cuts_y {expr {($y - [lindex $cuts_y 0]) / $cut_step}}]] {
    set used 0
    set carried 0
    foreach layer {M3 M5 M7} {
        set key [list all $layer spine y $index]
        incr used [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
        foreach bus $buses {
            set key [list $bus $layer spine y $index]
            incr carried [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
        }
    }
    if {$used > $best} {
        set best $used
        set best_cut $y
        set best_carried $carried
    }
}
set supply [tcl::mathop::+ {*}[lmap layer {M3 M5 M7} {track_supply $layer y spine $best_cut}]]
say [format "cut y spine        M3+M5+M7 peak at y = %7s um  used %5d of %5d  buses %d" [um $best_cut] $best \
    $supply $best_carried]

# Peak use of each bus alone, wherever it falls
say ""
foreach bus $buses {
    set row {}
    foreach {axis region layer} {y spine M3 y spine M5 y spine M7 y west M7 y east M7 x west-channel M2 \
        x west-channel M4 x west-channel M6 x east-channel M2 x east-channel M4 x east-channel M6 \
        x west-north M6 x west-south M6 x east-north M6 x east-south M6} {
        lassign [peak $bus $layer $region $axis] used index
        if {$used > 0} {
            set cuts [expr {$axis eq "y" ? $cuts_y : $cuts_x}]
            lappend row "$region $layer $used at $axis [um [lindex $cuts $index]]"
        }
    }
    say [format "peak %-10s %s" $bus [join $row "  "]]
}
close $report
