rse_top-06: the routed lane's own views
=======================================

Once the lane had been routed, its flow wrote the lane's abstract and one timing view a corner
from the routed database. The top now takes those views whenever they exist, and falls back to
its early abstract of the lane's placed database otherwise. The outline stayed at 110.43 by
181.98 um, so the die and pins did not move. Same top RTL and flow as rse_top-05, placer's
first draw.

::

  early abstract:      top timing slow: setup wns -64.8 ps, tns -4107.4 ps, hold wns 22.5 ps
  routed lane's views: top timing slow: setup wns -48.4 ps, tns -210.4 ps, hold wns 21.5 ps
                       top timing fast: setup wns 179.9 ps, tns 0.0 ps, hold wns 6.4 ps

Nine endpoints fail. Six are the lanes' scan outputs, timed in the functional mode against the
400 ps output budget::

  u_lane0/scan_out[13] (rse_lane)   671.0   302.7 v   (the lane's own tree is 368 ps of it)
  7 repeaters over about 370 um to the south pin        555.4   arrival
  scan_out[13] (out)                                     -48.4   slack

The other three are within 8 ps (u_table to u_completion -7.0 ps, u_trackers to u_completion
-3.6 ps, ``f0_awready`` to the table -2.9 ps).

Cause and fix
-------------

The early abstract had been written from a placed lane without a clock tree or routing, so its
arcs were not the routed lane's. The scan outputs of the lanes go straight to the top's ports in
the RTL, and lane 0's chains 12 to 15 leave at the north end of its edge. Gating them with
``scan_en`` in the top's RTL would take the family out of the functional mode, where scan is
off, and went to the RTL owners. The flow has nothing left to gain on these paths without
moving the scan pins from the south edge.

The early sign-off run on this DEF passed all that it judges::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  SIGNOFF PARTIAL rse_top (not signed off): 5 passed

============================ ============== ==================
Figure                       Early abstract Routed lane's views
============================ ============== ==================
Setup WNS, slow (ps)         -64.8          -48.4
Setup TNS, slow (ns)         -4.11          -0.21
Failing endpoints            145            9
Hold WNS, fast (ps)          7.2            6.4
Cells, placed                71,571         71,869
SLVT share                   3.5%           3.8%
============================ ============== ==================

The lane's views carry its fakeram paths at the typical corner only, so these figures are
estimates. Not checked: equivalence of the placed top, its IR drop and any routing.
