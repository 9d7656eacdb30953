rse_top-32: the top on rse_lane-20, with margin on the clock gate enables
=========================================================================

The top was laid out again on the views of rse_lane-20 with commit b3a8f11, which takes the
power grid of trial rse_top-29 into the flow: the innermost lane strap of each rail, within
5.4 um of the spine, takes no via stacks in the north 15 um of the die. That run, rse_top-30
(commit 1623785, the flow's six threads), routed with +5.1 ps of setup in the flow, but flat
timing (flat-12) and sign-off both missed on one endpoint::

  fail setup/func/SS: -0.004779 ns (at least 0), g_port[1].u_port_in.beat_id[1]$_DFF_P_/QN to g_port[1].u_steering.u_data_gate.u_icg/ENA; 1 of 40501 endpoints miss, by 0.004779 ns in all

The path runs from port 1's beat register at the north edge down to the steering logic and
on to the enable of its data clock gate. That gate stands at the root of its branch, clocked
about 200 ps before the registers. Sign-off's extraction read the launch clock 8.4 ps later,
the data path 8.9 ps longer and the gate's clock 6.9 ps later than the router's did, 9.9 ps in
all. The route stage already moves a clock gate whose enable misses setup to the LVT flavour
of its cell, which has about 15 ps less enable setup and the same footprint. From commit
077ec0d it also moves a gate within 15 ps of its setup. In this run that took the steering
data gates of both ports, and nothing was placed or routed again for it. The route stage was
run again from rse_top-30's global route, and the final stage in the main build folder.

=================================== ============== ==============
Figure                              rse_top-30     rse_top-32
=================================== ============== ==============
Clock gates moved to LVT            0              2
Setup, SS (flow, routed)            +5.1 ps        +5.9 ps
Hold, FF (flow, routed)             +24.3 ps       +22.7 ps
Setup, SS (sign-off)                -4.8 ps        +13.4 ps
Flat setup, func, SS                -4.6 ps        +13.6 ps
Flat hold, FF                       +11.6 ps       +11.6 ps
Hold buffers                        16,297         16,297
Cells (flow)                        80,358         80,358
=================================== ============== ==============

The flat figures come from runs flat-12 (rse_top-30) and flat-13 (rse_top-32). Sign-off's
pass on rse_top-30 was stopped after its failing slack check, so its figures are not in
``runs/signoff.csv``.

Global routing ended with 34 tracks of overflow on 33 gcell edges, none a whole track short:
20 on M2, 3 on M3, 5 on M4, 4 on M6 and 2 on M7. Most lie in the spine's north-east corner
beside lane 2 (x = 189 to 201 um, y = 355 to 370 um), where port 1's input registers crowd
against the north edge, and the rest at the north lanes' inner edges as before. Trial
rse_top-29 gave 9 with the same grid and rse_lane-18's views, and trial rse_top-31 gave 8 with
the lane's placement target but missed setup by 12 ps; the crowd in the corner changes from
one placement to the next. Detailed routing ended with no marker.

The whole sign-off with --record (``rse_top-32.signoff.txt``) ended::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup at +13.4 ps and hold at +17.8 ps, DRC and LVS passing, and 247.3 mW with the lanes.
The mutant check caught 28 of 30 mutants overall and 20 of 20 in control logic, with the two
survivors that ``bench-01.rst`` explains. The drop stays open under the ``tool:`` row of the
pending list::

  fail drop/VDD: 2.7886 % (at most 1.7), 19.5 mV at u_lane2 (250.952, 279.576)
  fail drop/VSS: 2.2504 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

The project's drop check, with each lane's current spread along its straps and sign-off's
power of this run, passes, and its refusal case, a supply fed at one bump, still fails as it
must (93.95%)::

  drop VDD PASS: 1.50% (10.5 mV) at drop_load_1451 (199.8920, 360.1710), limit 1.7%
  drop VSS PASS: 1.02% (7.1 mV) at input1041 (196.8570, 368.2800), limit 1.7%

The worst VDD point is now lane 2's innermost strap in the north 15 um, which the grid leaves
without stacks, and it reads 1.50% as estimated for rse_top-29. With the lane's own 0.52% and
0.51% (rse_lane-20) the levels add to 2.02% on VDD and 1.53% on VSS, against 2.5%. Near the
points that sign-off reports, the own check reads as follows on the same layout and power.

=========== ============================= ================= =================
Rail        Sign-off (each lane's current Own check, within Own check, within
            at one node)                  2 um of the point 40 um of the point
=========== ============================= ================= =================
VDD         2.79% at (250.952, 279.576),  0.71%             0.13% to 1.08%
            lane 2
VSS         2.25% at (53.072, 90.648),    0.31% to 0.32%    0.13% to 0.41%
            lane 1
=========== ============================= ================= =================

Flat timing (flat-13) passes in every mode and corner::

  flat func slow setup WNS +13.6 ps TNS 0.0 ps endpoints 109809
  flat func slow setup worst g_port[1].u_port_in.beat_id[1]$_DFF_P_/QN -> g_port[1].u_steering.u_data_gate.u_icg/ENA
  flat func fast hold WNS +11.6 ps TNS 0.0 ps endpoints 109809

The lanes' registers are clocked 37.2 to 42.9 ps after the spine's at the slow corner. The
flat-netlist benches (gate-10) give write-back latencies of 11, 13, 11 and 13 cycles for lanes
0 to 3 and a snoop latency of 3 cycles, and all 88 scan chains (51,052 flops) shift as
traced. The reserved M7 track check passed on the routed DEF (1,606 tracks). The top holds
80,358 cells against its plan of 96,000, 6.1% of them SLVT.

Not closed: the global-route overflow (34 tracks) and the drop under the ``tool:`` row, both in
``signoff/pending``.
