rse_lane-04: dont-use cells in the flow's repairs
==================================================

After the lane RTL moved the fill beats into rows of the park macro (d42228a), the floorplan
check found an open scan chain in the placed DEF::

  FAIL  chains        16 chains, 7569 of 8028 scan flops, longest 502 (limit 1000), open: [12]

Cause
-----

The chain was whole in the netlist, but the post-placement repair had rebuffered one link
through a ``CKINVDCx20`` clock inverter, which the check did not follow. The repair could use
that cell because two steps of the flow, the floorplan's timing repair and the post-placement
repair, never apply the dont-use list, while every other step does. The placed DEF held 2,459
``INVxp33``, 1,472 ``INVxp67`` and 636 ``HB1xp67`` cells among other barred ones.

Fix
---

Runs rse_lane-01 to rse_lane-03 had the same cells in their repairs. A hook sets the dont-use
list before both steps, and the check's chain tracer follows clock
inverters as it does other inverters. After the fix the placed lane has four clock inverters,
all from synthesis, and no barred cell.

=========================== ================ ================
Figure                      Before the fix   After the fix
=========================== ================ ================
Chains closed               15 of 16         16 of 16
Barred xp cells, placed     over 5,000       0
Cells, placed               n/a              34,347
Utilization                 49.7%            49.4%
Setup WNS, slow (ps)        n/a              39.0
Hold WNS, slow / fast (ps)  n/a              44.4 / 17.5
=========================== ================ ================

Synthesis of this RTL gave 28,857 cells with 8,020 registers, and the placed netlist is
equivalent to the RTL. The early sign-off run on the placed DEF passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL) in 2 minutes 30 seconds. The lane's later
commits up to 949a1e6 give the same cell count and slack. Utilization is 49.4%, within the band of the floorplan check, so the
outline stays until the RTL is frozen.
