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
