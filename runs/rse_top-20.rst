rse_top-20: the write data clock gates and the top's overflow
============================================================

The release top (rse_top-19) missed setup by 7.1 ps on the enable of port 1's write data clock
gate, and its global route left 333 tracks of overflow. Both were taken up on the release
database's inputs at commit c771105, with the lanes of rse_lane-15, in trials t0 to t7 and the
run rse_top-20. The flow changes that came out of them are commits 8271eaa to ab69d90.

Cause of the miss
-----------------

Each port's write data gate clocks about 568 registers spread from y = 84 to 369 um down the
spine, so the tree below the gate was about 250 ps deep and its clock pin saw the edge that
much before the registers' mean, from which the port budgets count. The enable comes from the
ready input at the north edge through the write-back queue's free test and the table's grant
(the table stands at y = 70 to 152 um) and back, a round trip that the floorplan fixes. The
gates whose enable cone reaches an input port are now split by location into copies of at most
24 registers before the tree, each in the SLVT gate, and placement sees their clock pins 250 ps
early until the tree is built, so that it keeps those paths short.

Cause of the overflow
---------------------

The overflow sat on M6 where the fabric ports' wires run over the north lanes' inner edges into
the spine, and in the spine's north corners. The power stacks' M6 jogs take those tracks: every
spine strap crossing of an M8 bar had a stack on every second M6 track. The spine draws about
24 mA over more than 2,000 crossings for each rail, so one stack per spine crossing is enough,
and M3 to M5, which carry no cell pins, keep the lane's 10% reserve. The incremental routes
after the repairs then added overflow around the new buffers (20 to 67 tracks in t3), so the
whole top is routed again at the end of global routing.

Figures
-------

============ ========================================== ======== ========= ============
run          change                                     overflow GRT setup routed setup
============ ========================================== ======== ========= ============
rse_top-19   release                                    333      n/a       -7.1 ps
t0           gates split into copies of 64              296      -12.3 ps  +13.1 ps
t1           one stack per spine crossing, M3-M5 10%    52       -71.0 ps  not routed
t3           copies of 24 in SLVT, lane stacks every 4  67       -4.3 ps   not routed
rse_top-20   t3 and a full route after the repairs      28       +2.6 ps   +47.7 ps
t6           lane stacks every 2, 250 ps early gates    53       -41.2 ps  +21.2 ps
t7           as t6 with 140 ps                          225      -111.1 ps +5.6 ps
============ ========================================== ======== ========= ============

Routed setup is the flow's figure, except for rse_top-20, whose figure is sign-off's. The whole
sign-off of rse_top-20 with --record read::

  SIGNOFF OPEN rse_top: 28 passed; open: ir

with setup +47.7 ps, hold +4.1 ps, DRC and LVS passing and the split gates proven equal. Flat
timing on it (flat-06) passed in every mode and corner. But the lane stacks on every fourth
track raised the own drop check's VDD figure to 1.71% against the top's 1.7% share, and
sign-off's lumped analysis to 3.25% and 2.49%, so the lanes' stacks went back to every second
M6 track (t4, t6). With them, the overflow on M6 over the lanes' inner edges came back, and of
the clock settings t6's 250 ps gave the better routed top. The next build (rse_top-21) takes
t6's settings.

The remaining overflow lies at the north lanes' inner strap columns (x = 105.45 and 201.78 um),
at the edge between the spine and lane 2 (x = 198.36 um) and in the die's top gcell row, on M6
and M2, one track on each edge, and the router reports free tracks on all of them. Trial
figures were read from the flow's reports; only rse_top-20 went through sign-off whole.
