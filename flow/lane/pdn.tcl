# Lane power grid: M1 and M2 rails, M5 straps that are the partition's supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# The top reaches the lane only through the M5 straps, from its M8 and M9 mesh by stacked
# vias, so the straps run the full height of the lane, over the macros too.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The VSS straps stand half a pitch from the VDD straps rather than beside them. The stacks
# down to the rails take M2 and M4 tracks, and with both rails' stacks in one column the
# horizontal wires across the middle of the lane overflowed there (run rse_lane-16).
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing [expr {$::env(LANE_STRAP_PITCH) / 2 - 0.12}] \
  -pitch $::env(LANE_STRAP_PITCH) -offset 1.5 -extend_to_boundary

# A tag macro is only 14.6 um wide, so the regular straps can miss its middle by 2.7 um, and
# its supply then runs that far along its own thin M4 bars: 0.9% of drop, against 0.8% for the
# whole lane. Each tag macro gets a strap pair of its own over its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
foreach middle [lsort -real -unique $middles] {
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LANE_STRAP_PITCH) \
    -offset [expr {$middle - $core_left - 0.096}] -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAM supply pins
# The macros' VDD and VSS pins are M4 bars across their full width, so each strap above a
# macro lands on every bar it crosses.
# These vias share their definition with the stacks above, whose M4 pads are one width tall.
# With the stacks' pads put on the tracks, the macro vias got a definition of their own, as
# tall as the bar (four widths), and the top's design rule check, which sees the macros without
# their bars, read each of them as an M4.W.3 fault (run rse_top-18).
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_64x28} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
