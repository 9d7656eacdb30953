# Picture of the top layout from its DEF
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Lanes, cells and pins with the spine's M5 straps; no rails, tracks, signal wires or mesh
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M1 M2 V1 V2 M3 V3 M6 V6 M7 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
}

# A routed top shows its signal and clock wires on M2 to M7 instead of the straps
if {[info exists ::env(TOP_ROUTED)]} {
    foreach layer {M2 V2 M3 V3 M6 V6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 1280 $::env(TOP_PNG)
exit
