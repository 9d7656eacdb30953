rse_top-31: placement aimed at 90% of the routing capacity at the top (trial, not kept)
========================================================================================

rse_top-30 ended global routing 34 tracks over the adjusted capacity, most of them on M2 in
the spine's north-east corner beside lane 2 (x = 189 to 201 um, y = 355 to 370 um), where
port 1's input registers crowd against the north edge. The placer's routing estimate put the
top 1% of the die at 1.41 of its target, yet it never raised the density target. This trial
(a second checkout of commit 1623785, lanes of rse_lane-20) gives the top the lane's setting
of rse_lane-20, a routability target of 90% of the capacity, and changes nothing else.

=================================== ============== ==============
Figure (flow)                       rse_top-30     rse_top-31
=================================== ============== ==============
Overflow at the end of global route 34 tracks      8 tracks
Overflow by layer                   20 M2, 3 M3,   5 M2, 3 M6
                                    5 M4, 4 M6,
                                    2 M7
Setup at global routing, SS         -100.5 ps      -149.7 ps
Setup, SS (routed)                  +5.1 ps        -12.0 ps
Hold, FF (routed)                   +24.3 ps       +22.4 ps
Hold buffers                        16,297         17,990
Cells                               80,358         81,128
=================================== ============== ==============

The overflow fell to 8 tracks, at the north lanes' inner edges next to the die's top edge
(x = 107.2 to 108.9 um and 198.4 to 198.9 um, y = 361 to 370 um), the place that rse_top-28
and rse_top-29 showed. The corner crowd in the spine was gone. The routed layout missed setup
on one endpoint, the clock gate of port 0's steering data gate, from
``g_port[0].u_port_in.beat_id[1]``: the path starts with a 25 ps hold buffer and ten
repeaters from the port registers at the north edge down to the steering logic. The routed
repair could not recover it, and no ECO stage was tried on it in this session, so rse_top-30
is the layout taken to sign-off and this setting is not in the flow.

The same placement was run once more with the route stage of commit 077ec0d, which moves a
clock gate within 15 ps of its setup to LVT (rse_top-32). It came out the same, -12.0 ps on
the same path, 81,128 cells and 8 tracks of overflow, because the old rule had already moved
this gate, which missed outright. Read in full, the path's first two cells are the hold buffer
``hold20407`` (25 ps) and ``spine_chain_0_out``, the inverter that the scan stitching puts
ahead of ``scan_out[0]`` at the end of the chain. The beat register is the last flop of that
chain, and the repairs had merged its scan-out net and its functional fan-out into one
repeater chain behind that inverter (the inverter drives only the next repeater in the routed
database), so a hold buffer at the head of the chain delays the functional path too. Keeping the
chain's output cell off the functional net (for example a don't-touch on it from the
stitching on), or moving that hold buffer onto the scan branch in a scripted ECO, is the next
step before this placement target can go into the top's flow.

A first try of the first of those (trial rse_top-33, a second checkout of commit 11994c8 with
the 90% target) marked each chain's output cell don't-touch as the stitching creates it. The
placement then came out different and worse. Global routing ended 56 tracks over, and the
routed layout missed setup by 50.1 ps on port 1's steering data gate and by 40.7 ps on port
0's. ``scan_out[65]`` missed by 27.2 ps as well, because the repairs could no longer size the
cell that drives it. The setting was not kept, and a don't-touch on the whole cell is not the
way to keep the scan output apart.
