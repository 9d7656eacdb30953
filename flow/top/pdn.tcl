# Power grid of the top. Standard cells in the spine and the channels take the usual M1 and M2
# rails and M5 straps. Above them a mesh of M8 and M9 spans the whole outline and is fed at the
# bumps. M6 and M7 carry no straps, because M7 loses every third track to the chip and both
# layers are needed for the buses over the lanes. The mesh reaches the spine's M5 straps and the
# lanes' M5 straps through via stacks, which power_stacks.tcl adds after this grid.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the top's supply pins, on which the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SPINE_STRAP_PITCH) -offset 0.3

# channels between the lanes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
        set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin])}]
    }
}
set channel_middle [expr {($channel_low + $channel_high) / 2.0 / $dbu}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# M8 bars
# One bar of each rail runs along the middle of the channels, a quarter pitch to either side.
# The bars run to the die edges. Trimmed to the outermost M9 straps, they missed the three
# supply straps along each lane's outer edge, over the bank macros, which then took their
# current sideways through the lane's rails.
# The offset places a bar's centre, measured from the core's edge.
# The spine's M5 straps in a channel are only as long as the channel less the lanes' halos, and
# a bar that missed them would leave the channel's rows fed through their M2 rails alone.
set m8_pitch $::env(M8_STRAP_PITCH)
foreach net {VDD VSS} side {-1 1} {
    set centre [expr {$channel_middle + $side * $m8_pitch / 4.0}]
    add_pdn_stripe -grid top -layer M8 -width $::env(M8_STRAP_WIDTH) -pitch $m8_pitch -nets $net \
        -offset [format %.3f [expr {fmod($centre - $core_bottom, $m8_pitch)}]] -extend_to_boundary
}

# M9 straps
# M9 wires may be at most 2 um wide, so the mesh is many narrow straps, the two rails
# alternating, rather than a few wide ones. Every bump pad then covers two or three straps of
# its own rail.
set m9_pitch $::env(M9_STRAP_PITCH)
add_pdn_stripe -grid top -layer M9 -width $::env(M9_STRAP_WIDTH) \
    -spacing [expr {$m9_pitch / 2.0 - $::env(M9_STRAP_WIDTH)}] \
    -pitch $m9_pitch -offset $::env(M9_STRAP_OFFSET)

# connections
# The M8 to M9 vias keep a cut pitch of 0.114 um, since the generated arrays break the cut
# spacing rule otherwise.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
