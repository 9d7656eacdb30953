rse_top-28: via stacks back in the port band, and repairs that see the inputs as flat timing does
=================================================================================================

rse_top-26 failed the project's spread-current drop check at 3.02% on VDD and 3.09% on VSS.
Both worst points lay on the north lanes' M5 straps next to the spine in the port band, the
north 40 um of the die within 16.2 um of the spine, where rse_top-22 had taken every via stack
off the straps to leave M6 to the fabric ports' wires. Those straps then carried their current
up to 40 um to the first stack. In this run (commit 796b6e2, lanes of rse_lane-18) each band
strap gets one stack at the middle of each M8 bar, as the spine's straps do, in place of none.
Outside the band a lane strap keeps a stack on every second M6 row under each bar.

Before the run, the stacks of rse_top-26's routed database were replaced by the new ones and
the drop check was run on that database with rse_top-26's power. It read 1.42% on VDD and
0.87% on VSS, so the change went into the flow.

The same commit changed the route stage. Flat timing of rse_top-26 (flat-10) missed by 3.6 ps
on ``f0_arready`` into a copy of port 0's fill arbiter payload gate. The path began with a
hold buffer at the input (49 ps), which the routed hold repair had put there while the
input's setup slack, timed from the top's own register mean, looked ample. Flat timing reads
the inputs later, because the lanes' registers are clocked after the spine's. The route stage
now sets the main clock's inputs 40 ps late before the routed repair of setup and hold, so
the hold repair can't spend that slack, and sets them back before the clock delays.

=================================== ============== ==============
Figure                              rse_top-26     rse_top-28
=================================== ============== ==============
Via stacks, VDD and VSS             22,736, 22,694 22,778, 22,736
Overflow at the end of global route 4 tracks       17 tracks
Setup, SS (flow, routed)            +6.1 ps        +25.4 ps
Hold, FF (flow, routed)             +8.6 ps        +23.1 ps
Hold buffers                        10,502         15,874
Cells (flow)                        73,256         78,787
Own drop check, VDD                 3.02%          1.42%
Own drop check, VSS                 3.09%          0.84%
Flat setup, func, SS                -3.6 ps        +16.2 ps
Flat hold, FF                       +8.0 ps        +10.9 ps
=================================== ============== ==============

The flat figures are those of flat-10 and flat-11. The drop check on the new layout, with
sign-off's power of this run::

  drop VDD PASS: 1.42% (9.9 mV) at drop_load_2075 (302.4920, 343.9710), limit 1.7%
  drop VSS PASS: 0.84% (5.9 mV) at input685 (196.8570, 365.5800), limit 1.7%

The worst VDD point is now on lane 2's outer strap, where rse_top-19's was. With the lane's own
0.50% and 0.51% (rse_lane-18) the levels add to 1.92% on VDD and 1.35% on VSS, against 2.5%.
The check's refusal case, a supply fed at one bump, still fails as it must (94.09%).

The stacks in the band cost M6 tracks again. Global routing ended with 17 tracks of overflow on
16 gcell edges, none a whole track short: 9 on M2, 1 on M3, 1 on M4 and 6 on M6. The first
route's report puts the M6 edges at the lanes' inner edges (x = 108.3 and 198.4 um) from
y = 357 um to the die's top edge, where every wire from a fabric port pin over a north lane
crosses into the spine, and the others in the strip between the north lanes and the top edge.
Detailed routing ended with no violation. The overflow row of the pending list keeps rse_top-24's
4 tracks as the best figure, since that band failed the drop.

The hold repair added about 5,400 more buffers than in rse_top-26. The tree put the lanes'
clock pins at 118 to 121 ps and the spine's registers at a mean of 403.6 ps (slow corner), so
the lanes' registers come 35 to 42 ps after the spine's (flat-11), a little later than in
flat-10, and the paths from the spine into the lanes need more delay for hold. The top holds
78,787 cells against its plan of 96,000.

Flat timing (flat-11) passes in every mode and corner::

  flat func slow setup WNS +16.2 ps TNS 0.0 ps endpoints 109793
  flat func slow setup worst f0_wready -> g_port[0].u_wb_queue.request_slot[2]$_DFFE_PP_/D
  flat func fast hold WNS +10.9 ps TNS 0.0 ps endpoints 109793

The flat-netlist benches (gate-09) give write-back latencies of 11, 13, 11 and 13 cycles for
lanes 0 to 3, a snoop latency of 3 cycles, and all 88 scan chains shift as traced.

The whole sign-off with --record (``rse_top-28.signoff.txt``) ended::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup at +26.7 ps and hold at +16.5 ps, DRC and LVS passing, and 247.8 mW with the lanes.
The drop stays open under the ``tool:`` row of the pending list::

  fail drop/VDD: 2.7811 % (at most 1.7), 19.5 mV at u_lane2 (250.952, 279.576)
  fail drop/VSS: 2.2523 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

Sign-off's analysis draws each lane's whole current at one node of a strap near the lane's
centre. The own check, which spreads that current along the lane's straps, reads the points
near those nodes as follows on the same layout and power.

=========== ============================= ================= ================= =================
Rail        Sign-off (each lane's current Own check, within Own check, within Own check, worst
            at one node)                  2 um of the node  40 um of the node
=========== ============================= ================= ================= =================
VDD         2.78% at (250.952, 279.576),  0.70%             0.13% to 1.08%    1.42% at
            lane 2                                                            (302.5, 344.0),
                                                                              lane 2's outer
                                                                              strap
VSS         2.25% at (53.072, 90.648),    0.31% to 0.32%    0.13% to 0.41%    0.84%
            lane 1
=========== ============================= ================= ================= =================

The mutant check passed at its bars with four survivors listed in the excerpt (two in lane 1's
result and line table, one in the page streamer's page count and one in the table's drop
count). Two of them have tests now, and the other two can't show at the ports (``bench-01.rst``).
