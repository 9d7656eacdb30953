rse_lane-24: a setup target in the lane's routed repair (trial, not kept)
========================================================================

The top's sign-off of rse_top-45 failed the minimum period at the lanes' clock pins by 3.27 ps,
because the lane's slow view was written from the flow's extraction, where the lane's worst
path reads -2.8 ps. This trial reran the lane from its detailed route with the routed repair
asked for +6 ps of setup and allowed to move the clocks of late registers on a narrow miss.
The RTL, floorplan and tree were those of rse_lane-23.

The worst path in rse_lane-23 runs inside bank 2 from ``result_hit[1]`` to
``result_lookup[67]``, about 20 cells deep, and its capture register is clocked 53 ps before
its launch register (346.6 ps against 293.6 ps), on two branches of the tree that part at its
second level::

    clkbuf_leaf_47_clk/Y (BUFx10)    345.53 ^   launch
    clkbuf_leaf_128_clk/Y (BUFx8)   1229.78 ^   capture (292.8 ps after the edge)
    slack (VIOLATED)                  -2.79

=================================== ============== ==============
Figure                              rse_lane-23    rse_lane-24
=================================== ============== ==============
Setup, SS, flow, after round 1      -5.9 ps        -8.8 ps
Setup, SS, flow (routed)            -2.8 ps        -5.4 ps
Total negative slack (flow)         (not kept)     -13.1 ps
Hold, FF, flow                      +12.1 ps       +12.1 ps
Cells, as placed                    39,217         39,215
=================================== ============== ==============

The higher target made the first round spend its changes elsewhere, and the later rounds
stopped near -7 ps before the last one reached -5.4 ps. The trial was discarded and rse_lane-23
stays the lane of record. The view's minimum period was mended instead by writing the lane's
timing views from sign-off's own extraction of each corner, after the lane's sign-off, which
gives 933.57 ps on the slow view of rse_lane-23 (from 940.27 ps). No sign-off was run on this
layout.
