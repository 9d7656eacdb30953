rse_top-01: first placement of the top
======================================

The first committed top RTL (f28bfac) ran from synthesis through global placement, scan
stitching and the post-placement timing repair. The lanes were black boxes timed by an early
abstract, written from the lane's floorplanned database (outline 116.10 by 186.30 um), so
their ports carried the lane's budgets and no placed wiring. All timing figures of this run
rest on that abstract and are estimates.

Synthesis gave 72,115 cells with 22,405 registers::

  Note: [FLOW-040] 72115 cells, 22405 of them registers, area 70824.4; the clock of 937 ps is
  missed by 56 ps, by an estimate of the layout

The die came out at 324.216 by 384.210 um with 9.636 um channels and 1.0 um edge gaps. After
the scan swap, port buffering and repair, 84,814 cells filled 38.2% of the spine and channels,
and setup at the slow corner failed at 4,352 endpoints::

  top timing slow: setup wns -308.3 ps, tns -361687.0 ps, hold wns 25.2 ps
  top timing fast: setup wns 24.9 ps, tns 0.0 ps, hold wns 14.1 ps

Cause
-----

The worst families start at the fabric ready inputs, which reach the write-back grant and the
AR choice before any register::

  f0_arready -> u_snoop                     -308.3 ps     1 endpoint
  f0_awready -> u_table                     -285.6 ps   105 endpoints
  f0_awready -> g_port[0].u_wb_queue        -219.4 ps    77 endpoints
  f0_arready -> g_port[0].u_trackers        -198.2 ps  1143 endpoints
  u_trackers -> u_trackers                  -238.7 ps    11 endpoints
  u_port_in  -> u_completion                -193.2 ps    43 endpoints
  u_lane0    -> scan_out[14]                -170.2 ps     7 endpoints

The 400 ps input budget leaves about 500 ps for these paths, and the grant and tracker logic
behind ``awready`` and ``arready`` is 15 to 20 cells deep. The lane scan outputs go straight to
the top's scan ports, so in the functional mode each is a path from a lane register across
300 um of spine with the 400 ps output budget. The placer also put the read trackers at the
south end of the spine (median at y = 68 um of 384), far from the port registers at the north.
The grid check stopped the first attempt of this run with PSM-0025, because the top's supply
nets had no terminal. The M9 straps became the top's supply pins.

Fix
---

The RTL paths went to the RTL owners with endpoints and depths: register the ready inputs, gate
the lanes' scan outputs with ``scan_en``, split the trackers' pick, and drive ``rready`` and
``bready`` from flops of their own. The flow's own constraints now leave out the setup of
``scan_en`` and ``test_mode`` at the functional clock, since sign-off holds both by case
analysis. The top's cell count is twice the plan's 18,000 and above the 54,000 that sign-off's
size ratio allows for the locked 36,000.

======================== ============== ============
Figure                   Planned        This run
======================== ============== ============
Cells, synthesized       18,000         72,115
Cells, placed            n/a            84,814
Setup WNS, slow (ps)     -47 or better  -308.3
Setup TNS, slow (ns)     n/a            -361.7
Hold WNS, fast (ps)      0 or better    14.1
SLVT share               28% at most    0%
======================== ============== ============

Not checked in this run: the reserved M7 tracks and the channels (the checks came later, see
rse_top-03), equivalence and the early sign-off.
