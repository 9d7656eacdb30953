Release 1.0
===========

The release was built once, from a clean checkout of commit 2e878c5 standing beside the locked
limits, with an empty build folder, by ``make signoff``: both levels from synthesis to GDS,
the sign-off command on the lane and then on the top, and the project's own checks across
the levels. It ran on 2026-12-22 from 04:24 to 05:23 (3,515 s) with eight threads for the lane
and six for the top, and ended with exit status 2, because the top's sign-off and flat timing
failed. ``make handoff LANE_RUN=rse_lane-15 TOP_RUN=rse_top-19`` then wrote the 22 hand-off
views and their manifest in 25 s.

A first attempt at commit 2301fb2 stopped in the lane's route stage, where the detailed router
left five markers that a second call kept; ``flow/lane/route_close.tcl`` reroutes the nets that
a marker names (commit 2e878c5), and the release was started again from an empty build folder.

Verdicts
--------

::

  SIGNOFF PASS rse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rse_top (not signed off): 28 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the limits with the locked ones at both levels and passed, and the
record check found every main figure within 2% of ``runs/signoff.csv`` at both levels. The
block is **not signed off**: the top misses setup on one endpoint by 7.1 ps, and its drop stays
open under its ``tool:`` row. The lane is signed off. The runs are recorded as rse_lane-15,
rse_top-19, flat-05 and gate-05.

After the release, the setup miss was entered in the pending list (row
``rse_top:slack:setup/func/SS``, with its figure, its cause and the three measures tried), and
the top's whole sign-off was run once more on the release database, in the release checkout
at commit 88414c7, with nothing rebuilt::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults

Both open rows are true misses of the release layout.

Figures against the README
--------------------------

The README's table was written from this build, so its figures and these are the same. The
figures that changed against the layouts that the closure work had signed off before the
release (rse_lane-14, rse_top-18) are:

============================================ ============================ ==============
Figure                                       rse_lane-14 / rse_top-18     Release
============================================ ============================ ==============
Lane setup / hold, sign-off                  +34.3 / +6.6 ps              +34.2 / +6.2 ps
Lane global route overflow                   7 tracks                     20 tracks
Lane static drop VDD / VSS                   0.61% / 0.56%                0.56% / 0.50%
Top setup / hold, sign-off                   +6.1 / +2.6 ps               -7.1 / +5.7 ps
Top design rule check                        644 M4.W.3 markers           clean
Top global route overflow                    110 tracks                   333 tracks
Top drop, sign-off VDD / VSS                 2.85% / 2.19%                2.86% / 2.19%
Top drop, own check VDD / VSS                1.59% / 0.73%                1.60% / 0.93%
Flat setup, slow, func                       -8.5 ps (flat-04)            -14.9 ps
Flat hold, fast                              +2.6 ps (flat-04)            +6.2 ps
============================================ ============================ ==============

Own checks
----------

======================================== ===========================================
Check                                    Release result
======================================== ===========================================
Flat timing, both modes, three corners   FAIL: setup at the slow corner, func,
                                         -14.9 ps (f1_awready) and -5.9 ps
                                         (f0_wready) into the write data clock
                                         gates; every other mode and corner passes,
                                         worst hold +6.2 ps
Clock arrivals across the levels         lanes' registers 3 to 19 ps after the top's
                                         at the slow corner, 3 to 16 ps at the fast
Flat-netlist latency                     PASS: write-back 11, 13, 11, 13 cycles,
                                         snoop 3 in every lane
Scan shift                               PASS: 88 chains, 51,052 flops, longest 783
Top drop with spread lane current        PASS: 1.60% VDD, 0.93% VSS (share 1.7%)
SLVT share                               top 5.0%, lane 0% (limit 28%)
Lane utilization (rows less macros)      57.6%; 54.6% of the whole core less the
                                         macros, as the flow reports it
Channels and edge gaps                   PASS: 9.648 um channels, spine 90.016 um
Reserved M7 tracks, routed top           PASS: 1,298 pins, no shape on a reserved
                                         track
Bus report                               written (doc/bus_plan.rst)
Refusal cases                            every one refused its bad input
======================================== ===========================================

Not run or not checked
----------------------

Sign-off's design rule check ran on a sample of windows (lane 40 of 198, top 236 of 1,178). The
top's Liberty views of the release were not read back; the other views were read once
(integration notes, Hand-off views). Figures that rest on the SRAM macros' typical-only views,
power among them, are estimates. CI ran separately on commit 2301fb2 (10 of 10 steps in 658 s) and on commit 88414c7,
which holds this record (10 of 10 in 882 s, beside the second top sign-off).
