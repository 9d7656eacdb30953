rse_top-18: the top on the 52% outline
======================================

The die follows from the lane's abstract, so with the lanes of rse_lane-14 (108.108 by
179.280 um) the flow made it 308.232 by 370.170 um, whole sites and rows, which is 114,098 um2
against the goal of 114,102 um2. The lanes stand 1.0 um from the east and west edges and 0.954
to 1.008 um from the north and south edges, the channels between the north and south lanes are
9.648 um and the spine is 90.016 um wide, as the floorplan check reports. The bump sites were
generated again for the new die (42 supply and 42 ground bumps, each rail on its 50 um grid).

Global route
------------

On the old settings the first global route of the new die left 107 tracks of overflow, and
rse_top-17 had left 471, neither of them recorded before. Nearly all of it lies at the spine's
north corners, where the fabric ports' read data arrives from the pins over the lanes and turns
onto M6, the only horizontal layer that the top has over a lane, and where the port registers
had crowded against the lanes' inner edges (a placement picture of that corner showed the
spine's centre line at the north end almost empty). Trials, each from the floorplan with the
lane views of an early rse_lane-13 layout, four threads:

=========================================================== ========== ============
Settings                                                    Overflow   Setup at GR
=========================================================== ========== ============
rse_top-17's settings on the new die                        107        n/a
power stacks every third M6 track                           75         -4.0 ps
no power stack on the lane strap next to the inner edge     616        +5.9 ps
placement density 0.45                                      91         -10.0 ps
density 0.45 and no stack on the inner strap                49         -29.1 ps
=========================================================== ========== ============

The overflow moved by tens of tracks between runs that differed in the thread count alone, so
single figures decide little here. Two settings were kept because their cause was read in the
layout, not in the figures: a placement density of 0.45, since the spine is a third full and the
port logic had piled into its corners, and 100 rounds of rip-up and reroute, since the overflow
was still falling at the end of the stock 30.

The stack keep-out at the lanes' inner edges was kept for one full run and then dropped. With no
stack on that strap, its current has to cross the lane's M2 rails to the next strap, and the
project's spread-current drop check read 13.1% there::

  drop VDD FAIL: 13.10% (91.7 mV) at drop_load_1428 (202.4000, 235.9710), limit 1.7%

The same run failed sign-off's LVS with a short of VDD to VSS and two signals at (192.732,
358.263) um. The top's GDS merge joins cells of one name, and the lane's via cells, whose M4 pads
had grown when the lane's supply vias were put on the tracks, had given their larger pads to the
top's vias of the same name (``VIA_VIA45_1_2_58_58`` held M4 boxes of both sizes). The lane's
GDS now names its via cells with a ``rse_lane_`` prefix (flow/lane/gds_names.py), and the
merged GDS holds each via once.

Sign-off
--------

The layout kept (commit 6c9e9dc, lanes of rse_lane-14) was signed off whole with ``--record``
(``rse_top-18.signoff.txt``)::

  FAIL  drc          3 of 4 items passed, 1380 s
          fail rule/M4.W.3: 644 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (224.13, 193.25) in rse_top, ...
  OPEN  ir           0 of 2 items passed, 825 s
          fail drop/VDD: 2.8546 % (at most 1.7), 20 mV at u_lane2 (254.983, 279.576)
          fail drop/VSS: 2.1866 % (at most 1.7), 15.3 mV at u_lane1 (53.463, 90.648)
  SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every M4.W.3 marker lies over a lane macro, on a via from a lane strap down to the macro's M4
supply bar. Once the lane's stacks had their pads put on the tracks (rse_lane-13), the macro
vias got a definition of their own, as tall as the bar (96 nm, four widths), where before they
shared the stacks' one-width pad. The lane's own check passes them, since it reads each macro
as its LEF pins and the bar covers the pad; the top's check reads the lanes' macros without
their bars and finds each pad alone. The pads on the tracks were given up (commit da2c81c),
which brings back the shared definition of rse_lane-12, whose top passed this check
(rse_top-17).

Flat timing of this layout (run flat-04) missed setup by 8.5 ps at the slow corner, on
``f1_wready`` into port 1's write data clock gate, whose clock arrives 262 ps ahead of the
port's reference. The flow had seen it 9.2 ps short with its 20 ps input margin, and the routed
repair could not mend it. The route stage now gives such a gate the LVT flavour of its cell
(commit 572a32c); on this layout that left the enable at +10.2 ps in the flow's timing.

Sign-off's drop analysis and the project's own check, on this layout and power:

=========== ============================= ============================== =================
Rail        Sign-off (each lane's current  Own check, loads within 2 um   Own check, worst
            at one node)                   of that node
=========== ============================= ============================== =================
VDD         2.85% at lane 2's node         0.77% to 0.79%                 1.59% at (305.0,
            (254.983, 279.576)                                            338.6), lane 2's
                                                                          outer strap
VSS         2.19% at lane 1's node         n/a                            0.73%
=========== ============================= ============================== =================

Sign-off's current table shows where the lane's current enters: the segments within 2 um of
that node carry 1 to 2.3 mA each, the largest currents of the mesh, on the lane's M5 strap at
x = 256.4 um and the M8 and M9 above it. Sign-off's voltage table lists instances only, and no
top cell stands inside a lane, so the map around the node is the own check's: within 5 um of
each lane's node its loads read 0.28% to 0.79%, within 40 um 0.13% to 1.31%. With the lane's
own 0.61% the levels add to 2.20% on VDD against 2.5%.

Other figures of this run: setup +6.1 ps and hold +2.6 ps at the top alone, power 247.8 mW with
the lanes, die 114,098 um2 (goal 114,102), 65,962 cells as placed, 6,595 of them SLVT (10.0%).
Global routing ended with 110 tracks of overflow (73 on M6, none a whole track short).
