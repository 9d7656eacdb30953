rse_top-12: routed top with a repair on extracted wires
=======================================================

Same global routes as rse_top-11. After the router closes the route (again in two calls), the
hook repairs on extracted parasitics to 5 ps of hold at the ends that miss and routes the
changes. Two rounds were kept::

  [INFO RCX-0910] Routed: setup slack 13.427, total 0.000, hold slack -5.071, pins at or over limits 3.
  [INFO RCX-0911] Round 1 kept: setup slack 13.427, total 0.000, hold slack 4.720, pins at or over limits 0.
  [INFO RCX-0911] Round 2 kept: setup slack 13.427, total 0.000, hold slack 5.170, pins at or over limits 0.

Ten cells were resized and three repeaters added, and the router's report holds no marker. The
flow's own report on a fresh extraction::

  top timing slow: setup wns 19.7 ps, tns 0.0 ps, hold wns 9.8 ps, tns 0.0 ps
  top timing fast: setup wns 199.1 ps, tns 0.0 ps, hold wns 2.9 ps, tns 0.0 ps
  top size: 65151 cells, 3420 SLVT (5.2%), 3297 hold buffers, cell area with taps 11668 um2

The repair's quick extraction reads setup 6 ps worse and hold 2 ps better than the full one.

========================== ============ ============ ============ ============
Figure                     Placed (08)  Tree (10)    Global (10)  Routed (12)
========================== ============ ============ ============ ============
Setup WNS, slow (ps)       +53.9        +3.9         -33.9        +19.7
Hold WNS, slow (ps)        +23.0        +11.2        +7.1         +9.8
Hold WNS, fast (ps)        +7.0         +8.0         +2.7         +2.9
Cells                      60,045       64,699       65,148       65,151
SLVT share                 2.5%         2.8%         5.2%         5.2%
Hold buffers               0            3,037        3,297        3,297
========================== ============ ============ ============ ============

The die is 312.876 by 375.570 um with 32.1% of the core outside the lanes filled. The route
is 1,430,371 um long with 962,119 vias and no wire above M7.
