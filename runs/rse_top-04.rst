rse_top-04: SLVT in the repairs
===============================

The top RTL after the write-back queue registered its request entry (RTL of 1084e11) placed with
an early lane abstract from the lane's placed database. Setup at the slow corner failed by
101 ps at 262 endpoints, with no SLVT cell in the design. The failing families were deep
logic inside the spine (the table's lock state to the completion unit's error capture and to
the table's own issue line, 23 cells) and the fabric ready input ``f0_awready`` reaching the
table's drop counters. We then allowed the repair steps to use SLVT as well, while synthesis
stays with LVT and RVT, so that only the cells on the longest paths change threshold.

::

  LVT and RVT:        top timing slow: setup wns -101.3 ps, tns -11014.2 ps, hold wns 33.6 ps
  with SLVT in repair: top timing slow: setup wns -104.2 ps, tns -9297.3 ps, hold wns 39.3 ps

Cause
-----

The spine's own paths gained 30 ps (u_table -> u_completion from -101.3 to -69.2 ps), but the
worst path is the ``f0_awready`` family, which starts at a port with a 400 ps input delay and
lies in the placement's noise (-82.0 and -104.2 ps in the two runs). The repair took SLVT for
2,652 of 70,691 cells (3.8%), far below the limit of 28%.

Fix
---

The flow keeps SLVT in the repairs, since it closes the spine's paths at no visible cost. The
ready inputs and the trackers' pick went to the RTL owners, who have since registered them
further (rse_top-05).

============================ ============== ==============
Figure                       LVT and RVT    SLVT in repair
============================ ============== ==============
Setup WNS, slow (ps)         -101.3         -104.2
Setup TNS, slow (ns)         -11.0          -9.3
Failing endpoints            262            212
Hold WNS, fast (ps)          15.3           15.3
Cells, placed                70,746         70,691
SLVT share                   0%             3.8%
Utilization of the spine     34.4%          34.3%
============================ ============== ==============
