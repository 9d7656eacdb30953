# Pins of the top, placed by interface from the data flow. Both fabric ports and AXI4-Lite leave
# over the north edge, the snoop port over the west edge at the channel between lanes 0 and 1, and
# clock, reset, scan and interrupt over the south edge on the spine's centre line. Over a lane only
# the free M7 tracks can carry a pin, because the lane owns M1 to M5 beneath it.

# The platform forces its own track script, so the M7 grid is rebuilt here, before any pin.
source [file join [file dirname [info script]] tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::pin_length [expr {round(0.4 * $dbu)}]

# lane outlines, as the lane placement will set them
set lane_master [[ord::get_db] findMaster rse_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set gap [expr {round($::env(LANE_EDGE_GAP) * $dbu)}]
set west_lane_right [expr {[$die xMin] + $gap + $lane_width}]
set east_lane_left [expr {[$die xMax] - $gap - $lane_width}]
set south_lane_top [expr {[$die yMin] + $gap + $lane_height}]
set north_lane_bottom [expr {[$die yMax] - $gap - $lane_height}]
set spine_centre [expr {($west_lane_right + $east_lane_left) / 2}]

# Bus bits in index order, groups in the order given.
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                set name [$bterm getName]
                set index -1
                regexp {\[(\d+)\]$} $name -> index
                lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
            if {[lindex $entry 2] ni $found} {
                lappend found [lindex $entry 2]
            }
        }
    }
    return $found
}

# Track centres of a layer between two coordinates, across the edge.
proc tracks_between {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set centres [$grid getGridX]
    } else {
        set centres [$grid getGridY]
    }
    set margin [$layer getPitch]
    set inside {}
    foreach centre $centres {
        if {$centre >= $low + $margin && $centre <= $high - $margin} {
            lappend inside $centre
        }
    }
    return [lsort -integer $inside]
}

# Spread the pins evenly over a stretch of an edge, taking the layers in turn.
proc place_group {names edge low high layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set per_layer [dict create]
    set layer_count [llength $layers]
    set position 0
    foreach name $names {
        dict lappend per_layer [lindex $layers [expr {$position % $layer_count}]] $name
        incr position
    }
    dict for {layer_name members} $per_layer {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        set centres [tracks_between $layer_name $low $high]
        # The free M7 tracks come in pairs, and two pins on one pair are closer than the pin
        # placer allows, so it had pushed port 0's pins 15 um past the end of their stretch
        # (rse_top-36). Each reserved period takes one pin.
        if {$layer_name eq "M7"} {
            set centres [lmap {first second} $centres {set first}]
        }
        set count [llength $members]
        if {$count > [llength $centres]} {
            error "[llength $centres] $layer_name tracks for $count pins on the $edge edge"
        }
        set step [expr {$count > 1 ? double([llength $centres] - 1) / ($count - 1) : 0}]
        set offset [expr {$count > 1 ? 0 : [llength $centres] / 2}]
        for {set i 0} {$i < $count} {incr i} {
            set centre [expr {double([lindex $centres [expr {$offset + round($i * $step)}]]) / $dbu}]
            set inset [expr {double($::pin_length) / $dbu / 2}]
            switch $edge {
                north { set location [list $centre [expr {double([$die yMax]) / $dbu - $inset}]] }
                south { set location [list $centre [expr {double([$die yMin]) / $dbu + $inset}]] }
                west { set location [list [expr {double([$die xMin]) / $dbu + $inset}] $centre] }
                east { set location [list [expr {double([$die xMax]) / $dbu - $inset}] $centre] }
            }
            if {$edge in {north south}} {
                set size [list $width [expr {2 * $inset}]]
            } else {
                set size [list [expr {2 * $inset}] $width]
            }
            place_pin -pin_name [lindex $members $i] -layer $layer_name -location $location \
                -pin_size $size -force_to_die_boundary
        }
        dict incr ::pin_count "$edge $layer_name" $count
    }
}

set ::pin_count [dict create]

# North edge, west to east: fabric port 0, AXI4-Lite, fabric port 1. Over its north lane a
# port can only use M7, and every wire from a pin there crosses the lane's inner edge on M6, at
# about 14 tracks a micron, to reach the port registers at the spine's north end. With R, AR,
# AW and B all over the lane (568 wires a port) the crossings filled the north 40 um and global
# routing overflowed there (rse_top-36). So the handshakes and the first PORT_SPINE_PINS outward
# pins sit over the spine beside the write channel, on M3, M5 and M7 in the ratio 2:2:1, and the
# rest of the read data and the address channels over the lane. The handshakes are always in
# the spine's share, since the ready inputs reach the grant and AR logic in their first cycle.
set lite_half [expr {round($::env(LITE_PIN_SPAN) * $dbu / 2)}]
set lite_left [expr {$spine_centre - $lite_half}]
set lite_right [expr {$spine_centre + $lite_half}]
set spine_layers {M3 M5}
set port_spine_layers {M3 M5 M7 M3 M5}

foreach {port lane_low lane_high spine_low spine_high} [list \
    f0 [$die xMin] $west_lane_right $west_lane_right $lite_left \
    f1 $east_lane_left [$die xMax] $lite_right $east_lane_left] {
    set handshakes [lmap name {awready arready awvalid arvalid bvalid bready rvalid rready rlast} {
        string cat ${port}_ $name
    }]
    set outward [ports_of [concat $handshakes [list ${port}_r* ${port}_ar* ${port}_aw* ${port}_b*]]]
    set writes [ports_of [list ${port}_w*]]
    set near [lrange $outward 0 [expr {$::env(PORT_SPINE_PINS) - 1}]]
    set far [lrange $outward $::env(PORT_SPINE_PINS) end]
    if {$port eq "f0"} {
        place_group [lreverse $far] north $lane_low $lane_high M7
        place_group [concat [lreverse $near] $writes] north $spine_low $spine_high $port_spine_layers
    } else {
        place_group $far north $lane_low $lane_high M7
        place_group [concat $writes $near] north $spine_low $spine_high $port_spine_layers
    }
}
place_group [ports_of {lite_clken lite_rst_n lite_aw* lite_w* lite_b* lite_ar* lite_r*}] \
    north $lite_left $lite_right $spine_layers

# West edge: the snoop port faces the coherence directory at the mouth of the channel between
# lanes 0 and 1, through which its wires reach the table.
place_group [ports_of {snp_valid snp_ready snp_addr* snp_rsp* snp_done*}] \
    west $south_lane_top $north_lane_bottom {M4 M6}

# South edge: clock on the spine's centre line, with reset, test and interrupt beside it and the
# scan chains' ends to either side.
set control_half [expr {round($::env(CONTROL_PIN_SPAN) * $dbu / 2)}]
set control_left [expr {$spine_centre - $control_half}]
set control_right [expr {$spine_centre + $control_half}]
place_group {clk} south [expr {$spine_centre - $dbu}] [expr {$spine_centre + $dbu}] M5
place_group [ports_of {rst_n scan_en test_mode irq}] south $control_left $control_right $spine_layers
place_group [ports_of {scan_in*}] south $west_lane_right $control_left $spine_layers
place_group [ports_of {scan_out*}] south $control_right $east_lane_left $spine_layers

# pin count per edge and layer
set total 0
foreach key [lsort [dict keys $::pin_count]] {
    puts [format "pins %-6s %-3s %5d" {*}$key [dict get $::pin_count $key]]
    incr total [dict get $::pin_count $key]
}
puts "pins total $total of [llength [$block getBTerms]]"
if {$total != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $total}] ports have no pin"
}
