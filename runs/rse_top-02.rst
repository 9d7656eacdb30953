rse_top-02: placement regions for the spine units
=================================================

The plan places the port registers and write-back queues at the spine's north end and the
reservation table at the level of the channels. After rse_top-01 had left the read trackers at
the south end, we tried to hold that arrangement with inclusive regions, created before global
placement by instance name: a north region over the full spine width for each port's input
registers, steering, trackers, write-back queue, pending writes and AR arbiter with the page
streamer, and a 40 um band at the channels for the table. Same RTL as rse_top-01 (f28bfac), with
an early lane abstract from the lane's placed database (110.43 by 181.98 um), which gives a die
of 312.876 by 375.570 um.

The first region held its 17,000 registers (6,180 um2) in 80 by 86 um, and detailed placement
stopped::

  [ERROR DPL-0036] Detailed placement failed, 11429 sites short: fixed cells, blockages and
  regions leave too few where these cells may stand.

A 130 um region placed, but timing was far worse than without regions, and repair added
23,000 cells::

  regions:    top timing slow: setup wns -426.6 ps, tns -798937.6 ps, hold wns 7.8 ps
  no regions: top timing slow: setup wns -239.5 ps, tns -189057.2 ps, hold wns 21.7 ps

Cause
-----

Synthesis flattens the spine, so only the registers keep their unit's name and only they join
a region, while their logic is free. The units that the plan separates also work together in
one cycle: the snoop compare reads all table entries and all trackers, and the table allocation
reads the trackers. With the table held 100 um below the trackers, these paths gained the wire
(u_table -> u_trackers -312 ps, u_streamer -> u_trackers -350 ps, against -52 ps and none without
regions).

Fix
---

The flow places the spine without regions. The placer puts the port input registers, steering
and write-back queues at the north end on its own (medians at y = 282 to 337 um of 376) and the
snoop registers in the west channel (y = 188 um, channels at 183 to 193 um). It keeps the
trackers at the south end (y = 61 um) with the table between them and the channels
(y = 125 um), so that the one-cycle paths among trackers, table and snoop stay short and the
long wires fall on the ready inputs instead. Regions can be tried again once the RTL has
registered those inputs.

============================ ============ ============
Figure                       Regions      No regions
============================ ============ ============
Setup WNS, slow (ps)         -426.6       -239.5
Setup TNS, slow (ns)         -798.9       -189.1
Hold WNS, fast (ps)          0.2          12.9
Cells, placed                109,559      86,161
Utilization of the spine     44.9%        39.2%
============================ ============ ============
