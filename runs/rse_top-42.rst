rse_top-42: fabric port pins moved over the spine
=================================================

In rse_top-36 global routing ended with 8 tracks of overflow (5 on M2, 3 on M6), all where the
fabric ports' wires cross from the north lanes into the spine near the north edge. The lanes
route M1 to M5, so over a lane the top reaches the north edge only on M7, and every wire from a
pin over a north lane has to turn onto M6 and cross the lane's inner edge to reach its port
registers in the spine. Each port had its R, AR, AW and B pins (649) planned over its lane, and
the pin placer fitted 568 of them there and pushed the other 81 onto the spine, because pins on
both tracks of a pair of free M7 tracks sit too close together.

We counted the global router's M6 guides that cross each north lane's inner edge
(``scripts/guide_crossings.py`` on the route guides, x = 109.108 um for lane 0 and 199.124 um
for lane 2). In rse_top-36 the north 35 um of both edges carried 67 to 110 crossings in every
5 um band, so the crossings filled the edge up to the north gcell row, and the last single
tracks there stayed over.

From commit 30a5ae9 the pin script puts one pin on each pair of free M7 tracks, and each port
puts its first 350 outward pins (the handshakes and ``rdata[340:0]``) over its half of the
spine, beside the W channel, on M3, M5 and M7 in the ratio 2:2:1
(``PORT_SPINE_PINS = 350`` in the top's settings). Only 299 pins per port remain over the lane
(``rdata[511:341]``, ``rid``, ``rresp``, ``ruser``, AR, AW and B).

=================================== ================ ================
M6 guides crossing the inner edge   rse_top-36       rse_top-42
(y band, um)                        lane 0 / lane 2  lane 0 / lane 2
=================================== ================ ================
365 to 370                          97 / 86          87 / 71
360 to 365                          110 / 80         52 / 46
355 to 360                          105 / 82         21 / 28
350 to 355                          101 / 67         24 / 23
345 to 350                          98 / 76          26 / 13
340 to 345                          97 / 83          21 / 19
335 to 340                          92 / 84          37 / 13
330 to 335                          52 / 68          42 / 18
310 to 370, total                   883 / 824        478 / 373
=================================== ================ ================

The rse_top-36 column comes from its global route rebuilt from commit 0a505a4 (overflow 8, as
before). Global routing of rse_top-42 ends with 1 track of overflow, on one vertical M3 gcell
edge in the spine at (111.72, 137.37) um, beside lane 1's pin field::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  violation type: Vertical congestion
    comment: capacity:24 usage:25 congestion:1
    bbox = (111.7200, 137.3700) - (112.2900, 137.9400) on Layer -

Trials from commit d33c7ea, global route only, none kept (``runs.csv``):

=================================================================== ==========
Trial                                                               Overflow
=================================================================== ==========
rse_top-37: one pin per M7 pair, R AR AW B spread (472 over lane)   6
rse_top-38: 250 pins over the spine, 399 over the lane              2
rse_top-39: rse_top-38 with the east lanes 0.162 um further east    16
rse_top-40: 300 pins over the spine and the east lanes moved        33
rse_top-41: 300 pins over the spine                                 29
rse_top-42: 350 pins over the spine, 299 over the lane              1
=================================================================== ==========

The count over the spine does not act smoothly, because every change of the pins moves the
placement of the port registers, and rse_top-40 and rse_top-41 put their overflow in the
spine's east half between y = 126 and 285 um instead. Two global-route-only tests on
rse_top-38's placement were not kept either. Moving the east lanes so that their inner edge
stops short of its gcell's middle took the 1 track of that placement to 0, but with a new
placement it gave 16 (rse_top-39). A strip blocking M2 to M5 above the north lanes gave 5 and
1 against 3 and 1.

=================================== ================ ================
Figure (flow)                       rse_top-36       rse_top-42
=================================== ================ ================
Overflow at the end of global route 8 tracks         1 track
Setup, SS (routed)                  +27.8 ps         +28.8 ps
Hold, FF (routed)                   +23.1 ps         +24.1 ps
Hold buffers                        18,032           17,965
Cells                               81,170           81,650
SLVT share of cells                 7.1%             7.1%
Detailed route violations           0                0
=================================== ================ ================

The route stage moved one register to a faster flavour (``u_table.state[12]``). The reserved
M7 track check passes on the placed DEF (946 pin shapes) and on the routed DEF.

Both levels were built again from a clean build folder at commit 367203a (the flow of
30a5ae9), and gave the same figures as the first build of rse_top-42 and as rse_lane-20
(35,951 lane cells, lane overflow 9). The lane's whole sign-off ran again on that rebuild and
gave SIGNOFF PASS with rse_lane-20's figures (setup +24.0 ps, hold +11.0 ps, drop 0.52% and
0.51%).

The top's whole sign-off with --record (``rse_top-42.signoff.txt``) ended::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +38.9 ps at the slow corner (rse_top-36: +15.9 ps), now on the reservation table
(``u_table.state[86]`` to ``u_table.count[4]``), and hold was +17.3 ps at the fast corner,
from lane 3 into port 1's fill station. DRC (236 of 1,178 windows) and LVS passed, the mutant
check kept the same two survivors, and power was 247.8 mW with the lanes. The drop stays open
under the ``tool:`` row of the pending list, with the same figures as before::

  fail drop/VDD: 2.7883 % (at most 1.7), 19.5 mV at u_lane2 (250.952, 279.576)
  fail drop/VSS: 2.251 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

A first whole run of the top started before the lane's own sign-off had run in the new build
folder. It failed ``levels`` ("no run of its own has judged this GDS"), and without the lane's
run its power check took each lane's power from Liberty alone. So it counted 18.1 mW for the
top, gave the lanes no current in the drop analysis, and passed the drop at 0.69% on VDD and
0.63% on VSS, with only a note to say so. That figure covers the spine's own cells and is not
used anywhere.

The project's drop check, with each lane's current spread along its straps and this run's
sign-off power, passes, and its refusal case, a supply fed at one bump, fails as it must
(94.11%)::

  drop VDD PASS: 1.50% (10.5 mV) at drop_load_1451 (199.8920, 360.1710), limit 1.7%
  drop VSS PASS: 0.95% (6.7 mV) at drop_load_65 (105.6400, 360.1710), limit 1.7%

With the lane's own 0.52% and 0.51% the levels add to 2.02% on VDD and 1.46% on VSS, against
2.5%. Within 2 um of sign-off's points the own check reads 0.71% on VDD and 0.31% to 0.32% on
VSS, and within 40 um 0.13% to 1.08% and 0.13% to 0.41%.

Flat timing (flat-16) passes in every mode and corner, with 0 unconstrained endpoints::

  flat func slow setup WNS +3.3 ps TNS 0.0 ps endpoints 109808
  flat func slow setup worst g_port[1].u_wb_queue.awaddr_n[40]$_DFF_P_/QN -> f1_awaddr[40]
  flat func fast hold WNS +2.2 ps TNS 0.0 ps endpoints 109808
  flat func fast hold worst f1_rdata[497] -> g_port[1].u_port_in.beat_data[497]$_DFF_P_/D

The margins are thinner than in flat-15 (+15.8 and +11.6 ps), and the worst paths are now at
the fabric ports. In this build every clock arrival is about 95 ps later than in rse_top-36's
records: sign-off puts the mean at the top's registers at 496.0 ps at the slow corner (399.4 ps
for rse_top-36), and flat-16 has the lanes' registers 19 to 29 ps before the spine's at the
slow corner and 29 to 36 ps before at the fast one, where flat-15 had them 31 to 42 ps after.
Flat timing counts the port budgets from the mean arrival of every register, so an earlier lane
mean moves the fabric ports' setup and hold in flat timing. rse_top-36 rebuilt from its own
commit 0a505a4 reads a mean of 411.5 ps at global routing (the router's report), against
513.5 ps for rse_top-42 at the same stage, so the later arrivals come with rse_top-42's
placement and not with the rebuild. The tree builder made two more levels (path depth 5 to 18
against 3 to 16), 1,617 clock buffers against 1,512, and latencies of 165.8 to 507.5 ps against
128.1 to 443.5 ps, from the same ``clk`` pin and the same 18,796 sinks. Why it went deeper was
not analysed. Sign-off's clock checks pass on it.

The flat-netlist benches (gate-13) give write-back latencies of 11, 13, 11 and 13 cycles for
lanes 0 to 3 and a snoop latency of 3 cycles, and all 88 scan chains (51,052 flops, longest
783) shift as traced. The top holds 81,650 cells against its plan of 96,000, 7.1% of them
SLVT, and the lane's utilization is 57.5% of the core less the macros.

Not closed: the global-route overflow of the top (1 track) and of the lane (9 tracks, run
rse_lane-20), and the drop under the ``tool:`` row, all in ``signoff/pending``. The deeper
clock tree of this placement was not analysed.
