rse_lane-16: the lane routed again after its repairs
====================================================

In rse_lane-15 the first global route left 20 tracks of overflow, but the incremental routes
after the repairs on global-route parasitics raised it to 56 at the end of the stage, which is
the figure that detailed routing starts from. The lane's global route hook now routes the whole
lane again on the repaired netlist, with no nets given priority by slack (commit a6ba4b0).

================================== ============== ==============
Figure                             rse_lane-15    rse_lane-16
================================== ============== ==============
Overflow after the first route     20 tracks      12 tracks
Overflow at the end of global route 56 tracks     25 tracks
Setup, SS (sign-off)               +34.2 ps       +33.4 ps
Hold, FF (sign-off)                +6.2 ps        +6.5 ps
Drop VDD / VSS (sign-off)          0.56% / 0.50%  0.56% / 0.50%
Cells as placed                    36,105         36,105
================================== ============== ==============

The 25 tracks lie on 25 gcell edges (10 on M2, 15 on M4), each one track over the adjusted
capacity, with free tracks on all of them; the tightest gcell is at (51.3, 57.0) um on the
supply strap column at x = 50.6 um. Detailed routing left one marker, which the route stage's
reroute of its two nets cleared. The whole sign-off passed (``rse_lane-16.signoff.txt``)::

  SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The overflow is not closed. The pads of the supply stacks on the tracks gave 7 tracks in
rse_lane-14, but their macro vias broke the top's design rule check, and no other change was
tried in this run.
