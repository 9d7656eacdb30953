rse_top-46: the top on lane views from sign-off's extraction
============================================================

rse_top-45 failed one sign-off item, the minimum period at the lanes' clock pins (-3.27 ps),
because the lane's slow view was written from the flow's extraction of the lane. The lane's
three timing views are now written after the lane's sign-off, each from sign-off's extraction
of its corner, and the slow view gives a minimum period of 933.57 ps (940.27 ps before). The
other arcs moved by a few picoseconds (the fast view's clock insertion by about +3 ps). The top
was laid out again from synthesis on these views, with the RTL of c922d39 and the floorplan and
settings of rse_top-45.

=================================== ================ ================
Figure                              rse_top-45       rse_top-46
=================================== ================ ================
Cells, as placed (flow)             93,140           96,522
Hold buffers (flow)                 14,450           18,283
Setup, SS, flow (routed)            +26.7 ps         +27.8 ps
Hold, FF, flow (routed)             +17.0 ps         +9.5 ps
Setup, SS, sign-off                 +35.5 ps         +37.4 ps
Hold, FF, sign-off                  +13.6 ps         +6.2 ps
Minimum period at the lane pins     -3.27 ps         passes
Drop, sign-off (VDD / VSS)          2.84% / 2.29%    0.72% / 0.70% (lanes' power left out)
Hold, FF, flat timing               +1.2 ps          -2.1 ps
=================================== ================ ================

The whole sign-off with ``--record`` ran at commit 02168bb with the lane's run of rse_lane-23
in place (``rse_top-46.signoff.txt``). Slack and every other check pass, and the drop reads
only 0.72% on VDD and 0.70% on VSS. That figure does not hold: with the lane's GDS not judged
by its own run (below), sign-off took each lane's power from its Liberty view alone, which
holds almost none, and gave the top 22.0 mW in all. The ``tool:`` row of the drop and the
project's spread-current check were taken out on this figure and put back once rse_top-47,
with the lane's run accepted, read 2.84% and 2.29% again. The run fails one item::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rse_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rse_top (not signed off): 28 passed; failed: levels

Writing the views had merged the lane's GDS again from the same routed database, and the new
file differs from the one that the lane's sign-off judged only in its time stamps. The lane's
sign-off is run again on that file.

Flat timing of this layout (flat-20) misses hold at the fast corner by 2.1 ps, at one input,
``f0_rdata[498]`` into port 0's beat register. Flat timing counts the port budgets from the
mean arrival of all registers, and at the fast corner the lanes' registers are clocked up to
38 ps before the top's, so the inputs reach the top's registers earlier there than this level
reads them::

    244.8  input external delay (the flat mean arrival)
    317.1  data arrival, after five hold buffers
    311.2  capture clock of beat_data[498] with 8 ps uncertainty
     -2.1  slack (VIOLATED)

The route stage's hold repairs now see the inputs 20 ps earlier, as flat timing does
(rse_top-47).
