# Lane placement. The lanes take the four corners, each within the edge gap of both die edges,
# with the spine between the west and east pairs. The east lanes are the same abstract mirrored
# about the vertical axis, so every lane's pins face the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set gap [expr {round($::env(LANE_EDGE_GAP) * $dbu)}]

set corners {
    u_lane0 {west north R0}
    u_lane1 {west south R0}
    u_lane2 {east north MY}
    u_lane3 {east south MY}
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rse_lane"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $corners $name]} {
        error "lane instance $name has no corner"
    }
    lassign [dict get $corners $name] side level orientation
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$side eq "west"} {
        set x [expr {[$die xMin] + $gap}]
    } else {
        set x [expr {[$die xMax] - $gap - $width}]
    }
    if {$level eq "south"} {
        set y [expr {[$die yMin] + $gap}]
    } else {
        set y [expr {[$die yMax] - $gap - $height}]
    }
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation
    set box [$inst getBBox]
    puts [format "lane %s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Channels between the lanes
# The channels are free rows, and in rse_top-42 the placer filled them with station, AR and
# snoop registers up to 80 um from the spine. The clock tree then reached out to them, grew two
# levels deeper and clocked every register about 90 ps later. A soft blockage keeps logic out
# of each channel as far as the lanes' inner edges, while the rows keep their taps and rails.
set lane_boxes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    dict set lane_boxes $name [[$block findInst $name] getBBox]
}
foreach {north south side} {u_lane0 u_lane1 west u_lane2 u_lane3 east} {
    set y0 [[dict get $lane_boxes $south] yMax]
    set y1 [[dict get $lane_boxes $north] yMin]
    if {$side eq "west"} {
        set x0 [$die xMin]
        set x1 [[dict get $lane_boxes $north] xMax]
    } else {
        set x0 [[dict get $lane_boxes $north] xMin]
        set x1 [$die xMax]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "channel %s soft blockage %.3f %.3f to %.3f %.3f" $side \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
