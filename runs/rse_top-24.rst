rse_top-24: the port band on the lanes of rse_lane-18
=====================================================

This run (commit 12602e2) builds the top on the lanes of
rse_lane-18 with the port band of rse_top-22 and only the port-driven clock gates split, as in
rse_top-21. Placement sees the steering's read data gates 250 ps early.

=================================== ============== ============== ==============
Figure                              rse_top-21     rse_top-22     rse_top-24
=================================== ============== ============== ==============
Setup after the tree (flow)         -75.0 ps       -79.8 ps       -42.9 ps
Overflow after the first route      94 tracks      80 tracks      107 tracks
Overflow at the end of global route 51 tracks      6 tracks       4 tracks
Setup, SS (flow, routed)            +21.8 ps       -10.2 ps       -11.4 ps
Hold, FF (flow, routed)             +10.8 ps       +21.9 ps       +8.6 ps
Hold buffers                        7,585          14,729         10,502
=================================== ============== ============== ==============

The 4 tracks of overflow (3 on M2, 1 on M6) lie in the 0.95 um strip between the north lanes
and the die's top edge, where the spine meets lane 0 (x = 108.3 um) and lane 2 (x = 198.4 um).

The steering gates' enables were repaired (the LVT swap of the route stage took port 1's gate).
The routed top missed instead on ``f1_awready`` into the snoop unit's ready register, by 11.4 ps
with the flow's inputs timed 20 ps late. That register sits near the clock root and is clocked
at 379 ps, 64 ps before the mean arrival that the port budgets count from.

Its whole sign-off was started with --record and stopped after 1,909 s, once rse_top-25 had
replaced the layout; up to then every check had passed, slack among them (36 of 36 items), with
LVS and routing, but DRC, the drop and the clock and constraint audits had not finished. Flat
timing on this layout (flat-08) missed setup in func mode at the slow corner::

  flat func slow setup WNS -18.5 ps TNS -151.5 ps endpoints 109793
  flat func slow setup worst f1_awready -> u_snoop.snp_ready$_DFF_P_/D

and passed every other mode and corner (hold +8.0 ps at the fast corner, no unconstrained
endpoint). The flat-netlist latency run (gate-06) gave 11, 13, 11 and 13 cycles to write-back
and 3 to the snoop response, and all 88 chains (51,052 flops) shifted.
