rse_top-29: the innermost lane straps without stacks near the north edge (trial, not kept)
==========================================================================================

rse_top-28 ended global routing with 17 tracks of overflow, the M6 ones at the lanes' inner
edges from y = 355 um up to the die's top edge, where every wire from a fabric port pin over a
north lane crosses into the spine. The demand on a strap column grows towards the spine, since
each column is crossed by the wires of every pin further out, so a stack costs most on the
innermost straps and near the pins. In this trial (a second checkout of commit 9d70f42) the lane
straps within 5.4 um of the spine, one per rail and lane, get no stacks in the north 15 um of
the die. Every other strap of the port band keeps one stack per M8 bar.

Before the layout run, the stacks of rse_top-28's routed database were replaced by the trial's
and the drop check was run with rse_top-28's power: 1.50% on VDD (at 199.892, 360.171 um, lane
2's innermost strap) and 0.96% on VSS. Leaving the top 20 um without stacks instead read 1.88%
on VDD and was not run further.

=================================== ============== ==============
Figure (flow)                       rse_top-28     rse_top-29
=================================== ============== ==============
Via stacks, VDD and VSS             22,778, 22,736 22,772, 22,732
Setup at global routing, SS         -48.7 ps       -126.5 ps
Overflow at the end of global route 17 tracks      9 tracks
Setup, SS (routed)                  +25.4 ps       +0.6 ps
Hold, FF (routed)                   +23.1 ps       +13.9 ps
Hold buffers                        15,874         10,300
Cells                               78,787         73,856
Own drop check, VDD (estimate)      1.42%          1.50%
=================================== ============== ==============

The 9 tracks lie 5 on M2 and 4 on M6. The layout was routed in the second checkout, and its
final stage was run again in the main build folder, since a GDS written in a second checkout
places the mirrored lanes wrongly (rse_top-25). The reserved M7 track check passed on that
DEF. Sign-off, flat timing and the drop check on this layout were not run, because they did not
fit in the session, so rse_top-28 stays the layout of record. These settings are the starting
point for the next top run. The drop figure above comes from rse_top-28's power on rse_top-28's
placement and is an estimate.
