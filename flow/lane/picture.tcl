# Picture of a lane layout from its DEF
foreach lef $::env(LANE_LEFS) {
  read_lef $lef
}
read_def $::env(LANE_DEF)

# Cells, macros, pins and the M5 straps; no rails, rows, tracks or signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M1 M2 V1 V2 M3 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}

# A routed lane shows its signal and clock wires on every layer instead of the straps
if {[info exists ::env(LANE_ROUTED)]} {
  foreach layer {M2 V2 M3 V3} {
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
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 480 $::env(LANE_PNG)
exit
