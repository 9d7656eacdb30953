rse_top-43: the channels kept free of logic
===========================================

In rse_top-42 the top's clock reached its registers about 95 ps later than in rse_top-36
(sign-off's mean at the slow corner 496.0 ps against 399.4 ps), and flat timing lost most of
its margin at the fabric ports (+3.3 ps setup, +2.2 ps hold in flat-16). rse_top-36 rebuilt
from its own commit still gave a mean of 411.5 ps at global routing, against 513.5 ps for
rse_top-42, so the change came with rse_top-42's placement.

The channels between the lanes are free rows from the die edge to the spine, and nothing kept
the placer out of them. In rse_top-42 it had put 557 of the top's registers there, 268 of them
more than 29 um from the spine and some as far as 30 um from the west edge. Among them were
197 flops of port 0's down station in the west channel, 100 of port 1's down station and 41
of its AR output register's 42 address flops in the east channel, 61 and 29 flops of the two
up stations, and 29 of the 42 ``snp_done_addr`` output flops (bus report of rse_top-42).
rse_top-36 had none. The tree builder then reached out along the channels to these registers and balanced
every other register against them, with two more levels on every path.

From this run the lane placement script puts a soft blockage over each channel, from the die
edge to the lanes' inner edge. The global placer keeps logic out of it, and the rows under it
keep their taps and supply rails, so repair buffers can still be legalized there. The rest of
the flow is that of rse_top-42.

=================================== ================ ================
Figure (flow)                       rse_top-42       rse_top-43
=================================== ================ ================
Registers of the top in a channel   557              1 (at the edge)
Cells of the top in a channel       1,765            113
Clock buffers after the tree        1,617            1,304
Path depth of the tree              5 to 18          3 to 17
Latency after the tree (estimate)   165.8 to 507.5   126.8 to 433.8
Mean arrival, slow, after routing   489.8 ps         398.8 ps
Overflow at the end of global route 1 track          0
Setup, SS (routed)                  +28.8 ps         +34.2 ps
Hold, FF (routed)                   +24.1 ps         +25.0 ps
Hold buffers                        17,965           16,249
Cells                               81,650           79,537
SLVT share of cells                 7.1%             7.3%
Detailed route violations           0                0
=================================== ================ ================

Global routing now ends with no overflow. The M6 guides that cross the north lanes' inner
edges stay as rse_top-42 left them (18 to 93 in every 5 um band of the north 35 um, against
67 to 110 in rse_top-36), and the last crowded M3 gcell of rse_top-42 beside lane 1's pin field
is gone with the new placement::

  [INFO GRT-0096] Final congestion report:
  Total          8644417       2494198           28.85%             0 /  0 /  0

The route stage moved no register or clock gate to a faster flavour. The reserved M7 track
check passes on the routed DEF.

The whole sign-off with --record (``rse_top-43.signoff.txt``) ended::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +40.6 ps at the slow corner (rse_top-42: +38.9 ps), on port 1's beat register into
its steering data gate's enable, and hold was +18.0 ps at the fast corner. Sign-off puts the
mean arrival at the top's registers at 404.2 ps at the slow corner (rse_top-42: 496.0 ps).
DRC (236 of 1,178 windows) and LVS passed, the mutant check kept the same two survivors, and
power was 247.4 mW with the lanes. The drop stays open under the ``tool:`` row::

  fail drop/VDD: 2.7881 % (at most 1.7), 19.5 mV at u_lane2 (250.952, 279.576)
  fail drop/VSS: 2.2514 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

The project's drop check passes, and its refusal case, a supply fed at one bump, fails as it
must (93.95%)::

  drop VDD PASS: 1.50% (10.5 mV) at drop_load_1451 (199.8920, 360.1710), limit 1.7%
  drop VSS PASS: 0.96% (6.7 mV) at drop_load_65 (105.6400, 360.1710), limit 1.7%

With the lane's own 0.52% and 0.51% the levels add to 2.02% on VDD and 1.47% on VSS, against
2.5%. Within 2 um of sign-off's points the own check reads 0.71% on VDD and 0.31% to 0.32% on
VSS.

Flat timing (flat-17) passes in every mode and corner, with 0 unconstrained endpoints, and its
worst paths are inside the lanes again::

  flat func slow setup WNS +23.6 ps TNS 0.0 ps endpoints 109809
  flat func fast hold WNS +11.6 ps TNS 0.0 ps endpoints 109809

The lanes' registers are clocked 20.8 to 36.0 ps after the spine's at the slow corner (means).
The flat-netlist benches (gate-14) give write-back latencies of 11, 13, 11 and 13 cycles and a
snoop latency of 3 cycles, and all 88 scan chains (51,052 flops, longest 783) shift as traced.
The top holds 79,537 cells, 7.3% of them SLVT.

The flow was first run in a second checkout. A whole sign-off started there did not find the
lane's own sign-off run, since that run had been made in the main checkout, and its power check
took the lanes' power from Liberty alone. It was stopped, and the layout was rebuilt in the
main checkout, with the same figures, for the run above.

The power and ir checks were run once more on this layout (sign-off 1.6d, ``--only
power,ir`` into a folder of their own), with the lane's whole run in place, to try the
``tool:`` row again. The result did not change::

  PASS  power        3 of 3 items passed, 389 s
          note: each rse_lane counts with the 57.41 mW of its own run
  OPEN  ir           0 of 2 items passed, 676 s
          fail drop/VDD: 2.7881 % (at most 1.7), 19.5 mV at u_lane2 (250.952, 279.576)
          fail drop/VSS: 2.2514 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

Not closed: the lane's global-route overflow (9 tracks, run rse_lane-20) and the drop under the
``tool:`` row, both in ``signoff/pending``.
