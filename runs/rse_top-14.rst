rse_top-14: hold margin of the routed top
=========================================

In rse_top-13 sign-off passed hold by 0.1 ps, on port 1's read data into its input registers
(``f1_rdata[265]``), where the repair on extracted wires had read about +5 ps. The repair now
aims at 10 ps of hold at the ends that miss. One round was kept::

  [INFO RCX-0910] Routed: setup slack 13.427, total 0.000, hold slack -5.071, pins at or over limits 3.
  [INFO RCX-0911] Round 1 kept: setup slack 13.425, total 0.000, hold slack 10.127, pins at or over limits 0.

The route closed on the second router call as before, and the same three inputs got their
buffers back. Flow figures on a fresh extraction::

  top timing slow: setup wns 18.9 ps, tns 0.0 ps, hold wns 11.9 ps, tns 0.0 ps
  top timing fast: setup wns 199.3 ps, tns 0.0 ps, hold wns 7.9 ps, tns 0.0 ps
  top size: 65261 cells, 3420 SLVT (5.2%), 3404 hold buffers, cell area with taps 11676 um2

Sign-off's slack and electrical checks pass again (13 of 13 and 36 of 36 items):

================= ============= ============= ============= =============
Mode and corner   Setup, 13     Setup, 14     Hold, 13      Hold, 14
================= ============= ============= ============= =============
func, slow        +14.6         +14.5         +6.7          +9.7
func, typical     +149.9        +149.6        +4.2          +11.3
func, fast        +206.0        +206.3        +0.4          +4.2
shift, slow       +6071.7       +6071.7       +7.3          +10.1
shift, fast       +6487.9       +6487.9       +0.1          +3.7
================= ============= ============= ============= =============

The worst hold is still on port 1's read data (``f1_rdata[174]``, +3.7 ps in shift at the
fast corner) and cost 99 more hold buffers. Setup is unchanged, and its worst paths remain the
clock gate enables fed by ready inputs. The reserved-track check passes on the routed DEF
(119,533 M7 wire shapes).
