rse_top-25: clock delays for late inputs
========================================

rse_top-24 missed setup in the flow's routed timing by 11.4 ps on ``f1_awready`` into the
snoop unit's ready register, and flat timing (flat-08) read the same path at -18.5 ps. The
register stands near the clock root and is clocked at 379 ps at the slow corner, 64 ps before
the mean arrival that the port budgets count from, while its input comes from the die's
north-east corner through about 400 ps of logic and wire. Flat timing counts the budgets from
the mean of all registers, the lanes' among them, which the slow corner clocks about 40 ps after
the top's, so input paths read about 27 ps worse flat than at this level.

A second routed repair with a setup margin of 10 ps and the router's option to move the clocks of
late registers (trial on the same database) ended its rounds at -1.2 ps, no better than the
plain repair (-1.0 ps), and was not kept. The route stage now ends with a scripted ECO
(commit 52399ae): each register that an input reaches with less than 15 ps of setup, and
whose hold and own outputs have the delay and 15 ps more to spare, gets a BUFx2 before its
clock pin for each 18 ps it lacks, and the new cells are placed and routed. Eight registers
took one buffer each: the snoop ready register, six of port 1's write-back queue registers
and one completion counter register. The snoop ready register had 57.4 ps of hold at the fast
corner and 93.2 ps of setup to its output port before the change.

=================================== ============== ==============
Figure                              rse_top-24     rse_top-25
=================================== ============== ==============
Setup, SS (flow, routed)            -11.4 ps       -5.0 ps
Hold, FF (flow, routed)             +8.6 ps        +3.3 ps
Cells (flow)                        73,256         73,264
=================================== ============== ==============

The flow's worst path is now ``f1_awready`` into port 1's write data clock gate, -5.0 ps with
the flow's inputs timed 20 ps later than their budgets. A clock gate is not a register, so the
ECO leaves it, and the gate is already the SLVT cell.

This layout was routed in a second checkout of the repository, and the GDS merged there put
the two mirrored lanes at their unmirrored origins. The whole sign-off with --record failed
LVS on that (``u_lane2 (rse_lane) is not at its place in the GDS``) and was stopped; slack had
passed (36 of 36 items). The next run's GDS was written again in the main build folder. Flat
timing on this layout (flat-09) read -13.0 ps on ``f1_awready`` into port 1's write data gate
and passed every other mode and corner (hold +3.2 ps at the fast corner); gate-07 repeated
gate-06's latency and shift results.
