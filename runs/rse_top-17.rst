rse_top-17: narrow M9 straps, the release layout of the top
===========================================================

The deck limits M9 wires to 2 um, which the 8 um straps of rse_top-16 broke (M9.W.5). The M9
mesh is now made of 1.8 um straps, the two rails alternating every 3.125 um, so each rail keeps
the same share of M9 (29%) in many more straps. The bumps stand on their own 50 um grids, the
ground grid offset half a pitch both ways, centred on the die, and a 16 um pad covers two or
three straps of its rail. Nothing below M8 changed, and the layout came out within two cells of
rse_top-16::

  [INFO RCX-0911] Round 2 kept: setup slack 9.813, total 0.000, hold slack 10.094, pins at or over limits 0.
  top timing slow: setup wns 4.8 ps, tns 0.0 ps, hold wns 18.9 ps, tns 0.0 ps
  top timing fast: setup wns 172.5 ps, tns 0.0 ps, hold wns 8.6 ps, tns 0.0 ps
  top size: 65664 cells, 4942 SLVT (7.5%), 3636 hold buffers, cell area with taps 11765 um2

=============================== ============== ============== ============== ==============
Figure                          rse_top-16     rse_top-17     Limit          Check
=============================== ============== ============== ============== ==============
Setup, SS, func                 +18.6 ps       +18.8 ps       >= 0           sign-off slack
Hold, FF                        +4.2 ps        +4.0 ps        >= 0           sign-off slack
Drop VDD, lumped lanes          2.35%          2.08%          1.7%           sign-off ir
Drop VSS, lumped lanes          1.97%          1.97%          1.7%           sign-off ir
Drop VDD, spread lanes          1.06%          0.59%          1.7%           make top-drop
Drop VSS, spread lanes          0.71%          0.68%          1.7%           make top-drop
M9 width markers                20             0              0              sign-off drc
=============================== ============== ============== ============== ==============

With the lanes' current spread along their straps the worst point is now at the north edge,
over the port registers (0.59% at y = 374.5 um), not in a lane. Sign-off's analysis, which puts
each lane's 82 mA on one node, still reads the worst drop at the lanes' centres.

The whole sign-off, run with ``--record``, passed every check but the drop, which stays open
under its ``tool:`` row (``rse_top-17.signoff.txt``)::

  PASS  drc          3 of 3 items passed, 1554 s
          note: the deck ran on 244 of the die's 1216 windows; --seed draws others
  OPEN  ir           0 of 2 items passed, 924 s
          fail drop/VDD: 2.084 % (at most 1.7), 14.6 mV at u_lane0 (53.248, 283.614)
          fail drop/VSS: 1.9674 % (at most 1.7), 13.8 mV at u_lane2 (259.412, 283.614)
  SIGNOFF OPEN rse_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The design rule check ran on a sample of 244 of the die's 1,216 windows, as sign-off draws
them. Four more draws of the same layout (``--only drc --seed 2`` to ``--seed 5``) passed as
well, each on 244 windows. The draws may overlap, and we did not work out which windows they
share, so how many of the 1,216 windows were checked is known only to be between 244 and all of
them. Two further draws (seeds 6 and 7) were stopped unfinished, because six deck runs at once
overloaded the machine. The lock check was not applicable,
because the checkout stood where the locked limits are not reachable; CI runs it. The figures of
this run are in ``runs/signoff.csv``.
