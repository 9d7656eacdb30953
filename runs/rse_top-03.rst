rse_top-03: reserved M7 tracks and the floorplan checks
=======================================================

The first run of the project's M7 check on a placed top (same RTL and lane abstract as the
no-region run of rse_top-02) failed::

  M7 pin shapes checked: 1298
  M7 special shapes checked: 64044
    tracks M7: 1630 routing tracks lie on reserved tracks, the first at x = 0.016 um
    special VDD: (168.384 363.573) (168.416 363.627) within 0.048 um of the track at x = 168.400
  FAIL: 25058 shapes or tracks on reserved M7 tracks

Cause
-----

The flow's floorplan step sources the track script that ``MAKE_TRACKS`` names, and the
platform's configuration, read after the design's, sets that variable to its own script. Our
M7 grid was never built, so the router, the pin placer and the power stacks saw every M7 track,
the reserved ones included. The stacks landed on whichever track was nearest to a strap, and a
third of the M7 pins sat on reserved tracks.

Fix
---

The pin script now rebuilds the M7 grid first, from the two free tracks of each group of three,
and the stacks and pins take their tracks from that grid. A reserved track is every third track
of the platform's M7 grid (x = 0.016 + 0.192 j um from the die's left edge), and the check holds
every M7 shape of the DEF (wires, via pads, special wires, pins and instance shapes) at the
layer's spacing from a least-width wire on each reserved track. After the fix::

  M7: reserved tracks at x = 0.016 + 0.192 * j um, 1630 across the die
  M7 pin shapes checked: 1298
  M7 special shapes checked: 64044
  PASS

The channel check passed on the same DEF (both channels 9.636 um, edge gaps 0.966 to 1.008 um).

Each check was also shown to fail on a bad input, made from the placed DEF by one edit. Moving
the pin of ``f0_rdata[7]`` one track west, from x = 27.728 to 27.664 um, put it on a reserved
track::

    pin f0_rdata[7]: (27.648 375.170) (27.680 375.570) within 0.048 um of the track at x = 27.664
  FAIL: 1 shapes or tracks on reserved M7 tracks

Moving ``u_lane0`` 2.5 um north widened the west channel and pushed the lane out of the die::

  u_lane0    north-west  N           1.000     -1.534  FAIL
  west           12.136  FAIL
  FAIL: 2 limits missed (channel at most 10.0 um, edge gap at most 2.0 um)

=============================== ============== ==============
Figure                          Before the fix After the fix
=============================== ============== ==============
M7 routing tracks on reserved   1,630          0
M7 shapes on reserved tracks    25,057         0
M7 pins on M7, north edge       1,298          1,298
=============================== ============== ==============

Not checked: routed wires, since the flow stops at placement. The check reads them from the
routed DEF the same way, which was tried on a DEF with three hand-written M7 wires.
