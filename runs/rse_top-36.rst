rse_top-36: a wider margin for the late-path register move
==========================================================

In rse_top-34 the route stage moved the beat registers of both ports to LVT, and the flow
routed with +13.2 ps of setup. Sign-off read the worst path, ``g_port[0].u_port_in.beat_id[1]``
to port 0's steering data gate enable, 11.7 ps slower than the flow did (+1.5 ps), and flat
timing read +1.4 ps (flat-14). In rse_top-32 the same path read 9.9 ps slower, so a margin of
15 ps in the router leaves next to nothing at sign-off.

From commit 0a505a4 the route stage takes the registers that start paths within 25 ps of setup,
and a register that is already LVT and still within that margin takes SLVT, about 10 ps faster
again from clock to output at the slow corner, on the same footprint. Nothing else changed:
the route stage was run again from rse_top-34's global route (a second checkout, six threads),
and the final stage ran in the main build folder. The route hook made six moves in two rounds:

- round 1: ``beat_id[1]`` of both ports (at -14.6 and +7.6 ps) and
  ``g_port[1].u_wb_queue.awaddr_n[17]`` (+24.0 ps into ``f1_awaddr[17]``), all to LVT;
- round 2: port 0's ``beat_id[1]`` to SLVT (+13.3 ps) and its ``beat_id[2]`` and ``beat_id[0]``
  to LVT (+15.7 and +20.4 ps).

=================================== ============== ==============
Figure (flow)                       rse_top-34     rse_top-36
=================================== ============== ==============
Overflow at the end of global route 8 tracks       8 tracks
Register moves to a faster flavour  2              6
Setup, SS (routed)                  +13.2 ps       +27.8 ps
Hold, FF (routed)                   +23.1 ps       +23.1 ps
Hold buffers                        18,031         18,032
Cells                               81,169         81,170
SLVT share of cells                 7.1%           7.1%
=================================== ============== ==============

The placement and global route are rse_top-34's, so the overflow of 8 tracks and its places
are those that ``rse_top-34.rst`` describes.

The whole sign-off with --record (``rse_top-36.signoff.txt``) ended::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +15.9 ps at the slow corner (rse_top-34: +1.5 ps), still on port 0's beat register
into its steering data gate's enable, and hold was +19.0 ps at the fast corner. DRC and LVS
passed, the mutant check kept the two survivors that ``bench-01.rst`` explains, and power was
247.2 mW with the lanes. The drop stays open under the ``tool:`` row of the pending list::

  fail drop/VDD: 2.7884 % (at most 1.7), 19.5 mV at u_lane2 (250.952, 279.576)
  fail drop/VSS: 2.2513 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

The project's drop check, with each lane's current spread along its straps and this run's
sign-off power, passes, and its refusal case, a supply fed at one bump, fails as it must
(93.89%)::

  drop VDD PASS: 1.50% (10.5 mV) at drop_load_1451 (199.8920, 360.1710), limit 1.7%
  drop VSS PASS: 0.96% (6.7 mV) at drop_load_65 (105.6400, 360.1710), limit 1.7%

With the lane's own 0.52% and 0.51% (rse_lane-20) the levels add to 2.02% on VDD and 1.47% on
VSS, against 2.5%. Within 2 um of sign-off's points the own check reads 0.71% on VDD and 0.31%
to 0.32% on VSS, and within 40 um 0.13% to 1.08% and 0.13% to 0.41%.

Flat timing (flat-15) passes in every mode and corner, with 0 unconstrained endpoints::

  flat func slow setup WNS +15.8 ps TNS 0.0 ps endpoints 109809
  flat func slow setup worst g_port[0].u_port_in.beat_id[1]$_DFF_P_/QN -> g_port[0].u_steering.u_data_gate.u_icg/ENA
  flat func fast hold WNS +11.6 ps TNS 0.0 ps endpoints 109809

The lanes' registers are clocked 30.7 to 42.2 ps after the spine's at the slow corner (means).
The flat-netlist benches (gate-12) give write-back latencies of 11, 13, 11 and 13 cycles for
lanes 0 to 3 and a snoop latency of 3 cycles, and all 88 scan chains (51,052 flops) shift as
traced. The reserved M7 track check passed on the routed DEF (1,606 tracks). The top holds
81,170 cells against its plan of 96,000, 7.1% of them SLVT.

Not closed: the global-route overflow (8 tracks) and the drop under the ``tool:`` row, both in
``signoff/pending``.
