rse_lane-10: scan links by clock gate group, tag macro straps
=============================================================

This run carried the fixes that runs rse_lane-08 and rse_lane-09 called for: scan stitching
that keeps to one clock gate's group where it can, a hold margin of 8 ps, and a strap pair over
each tag macro. It ran from synthesis to the views in about 7 minutes, and its database is the
lane's hand-off.

Cause
-----

Of the 2,508 hold buffers of run rse_lane-08, 1,608 stood before scan inputs. Traced on the
routed lane, 1,465 of the scan links that needed a buffer joined flops on the branches of two
different clock gates, against 26 links within one branch, and the location-based stitching
had made 4,061 such links between groups. Each line slot, miss queue entry and result half has
a clock gate of its own, and the placement puts the same bit of the six line slots side by side.

The hold margin of 5 ps left only +2.6 ps at sign-off, and on a trial of the new stitching the
flow's extracted timing read -0.1 ps on a link between two miss queue entries whose gated
branches arrived 56 ps apart, because the estimates before routing saw the gated branches some
5 ps closer than extraction did.

Fix
---

Inside each band the chain is now a walk to the nearest flop not yet taken, in which a step to
another clock net counts 20 um longer than it is. The stitch step reports::

  [INFO FLW-0932] 8066 scan flops in 16 chains of at most 505, 237 links between clock nets;
  32 idle ties and buffers removed

The hold repairs after the tree and after global routing aim at 8 ps. The tag macro straps are
described in run rse_lane-09.

====================================== ================= =================
Figure                                 rse_lane-08/09    rse_lane-10
====================================== ================= =================
Links between clock gate groups        4,061             237
Cells as placed, after routing         37,991            37,082
Hold buffers                           2,508             1,292
Of them before scan inputs             1,608             202
Of them before SRAM inputs             0                 0
Overflow at global route (tracks)      805               1,068
Setup WNS at global route, slow        +13.7 ps          -11.6 ps
Detailed route violations              0                 0
Sign-off setup WNS, worst              +45.0 ps          +36.5 ps
Sign-off hold WNS, worst               +2.6 ps           +3.8 ps
Static drop, VDD / VSS                 0.90% / 0.90%     0.56% / 0.47%
Utilization after routing              52.8%             52.1%
====================================== ================= =================

Sign-off timing by mode and corner (func and shift have the same hold and corners):

=============== ============= ============= ============= ==============
Corner          Setup, func   Hold          Setup, shift  Worst hold end
=============== ============= ============= ============= ==============
SS              +36.5 ps      +17.4 ps      +6.63 ns      lane input
TT              +208.9 ps     +12.9 ps      +6.74 ns      scan link
FF              +264.3 ps     +3.8 ps       +6.80 ns      scan link
=============== ============= ============= ============= ==============

No TNS is negative anywhere. In the flow's own extraction the worst SRAM input holds by
18.3 ps at the fast corner and 110.8 ps at the slow one.

The worst setup path at the slow corner is the decoder's base rebuild into its heap window
compare (``stage1_base_top`` to ``result_lookup``), the path that synthesis already named. At
global route the worst path went into an SRAM (-11.6 ps) and was repaired. The global route
still overflows by about 1,000 tracks at the two channel mouths, and the detailed route closes
with no violation all the same.
