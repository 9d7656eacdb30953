rse_lane-19: the slot between each tag macro and its data macro (trials, not kept)
==================================================================================

rse_lane-18's global routing ended with 15 tracks of overflow around the east bank macros. A
global route of its routed netlist outside the flow, with the flow's layer settings, put the
edges at the mouths of the slots between each east tag macro and its data macro, where they open
onto the bank channel, and at the tag macros' free corners (x = 53.0 to 54.2 um, y = 50.2 to
62.1 um, and x = 84.9 to 88.4 um, y = 116.3 to 129.4 um). The slot is a short way from the
channel to the logic along the spine-facing edge, so wires crowd into its mouth on M2 and M4.

These trials changed only the slot (``LANE_MACRO_GAP``, 2.16 um in rse_lane-18) in a second
checkout of commit 1b611b7 and ran the flow through global routing with four threads.

=================================== ========= ============= ========= =========
Figure (flow, at global routing)    0 um      2.16 um       4.32 um   6.48 um
                                              (rse_lane-18)
=================================== ========= ============= ========= =========
Overflow at the end of global route 157       15            9         10
Setup, SS                           -68.0 ps  -8.2 ps       +2.2 ps   -54.7 ps
Hold, FF                            -9.8 ps   -5.4 ps       -1.3 ps   -15.2 ps
Hold buffers                        602       991           699       928
=================================== ========= ============= ========= =========

Abutting the macros closed the slot but left the tag macros' pins next to the data macro hard
to reach, and the overflow rose to 157. A slot of 4.32 um gave the fewest tracks, but its
overflow still sat at the same mouths (8 tracks on 8 edges in a second global route outside the
flow), and at 6.48 um the middle band lost enough room that setup fell to -54.7 ps. No slot
width removes the overflow, so rse_lane-18 stays the lane of record. None of the trials was
routed or signed off.
