rse_top-05: handshake pins and placement draws
==============================================

The top RTL of d6cc229 registers more of the grant and the re-read pick. With the flow of
rse_top-04, placement gave -56.1 ps and 130 failing endpoints, and the worst family was the
fabric ready input again::

  top timing slow: setup wns -56.1 ps, tns -2505.0 ps, hold wns 33.8 ps
    f0_awready -> u_table                     -56.1 ps    88 endpoints
    u_trackers -> u_trackers                  -46.4 ps     4 endpoints
    u_lane0    -> scan_out[15]                -45.6 ps     3 endpoints

Cause
-----

Over each lane the pins ran B, AW, AR and R channels from the outer edge inward, so
``f0_awready`` stood at the lane's outer end, about 100 um from the spine, and its first-cycle
logic paid the wire after the 400 ps input delay.

Fix
---

The pin script now puts each port's handshakes (the two ready inputs first, then the valids,
``bready``, ``rready`` and ``rlast``) nearest to the spine, then the read data, then the address
and response channels. Because one placement alone moves the slack by tens of picoseconds, both
pin orders were placed with three draws of the placer's seed. The new order is better on
average, and the ``f0_awready`` family fell from -56 to -38 ps in the first draw, while the
table and tracker paths took its place at the top of the list::

  top timing slow: setup wns -64.8 ps, tns -4107.4 ps, hold wns 22.5 ps
    u_table    -> u_table                     -64.8 ps     4 endpoints
    u_trackers -> u_trackers                  -58.7 ps     4 endpoints
    u_trackers -> u_completion                -53.6 ps    42 endpoints
    f0_awready -> u_table                     -38.1 ps    24 endpoints

============================ ======== ======== ======== =========
Pin order, draw              first    second   third    mean
============================ ======== ======== ======== =========
Outer B to R, WNS (ps)       -56.1    -49.9    -56.6    -54.2
Outer B to R, TNS (ns)       -2.51    -2.19    -1.03    -1.91
Handshakes inner, WNS (ps)   -64.8    -32.3    -52.3    -49.8
Handshakes inner, TNS (ns)   -4.11    -0.29    -0.66    -1.69
============================ ======== ======== ======== =========

The committed flow keeps the placer's first draw, which misses the target of -47 ps by 18 ps.
The remaining paths are RTL depth (the table's occupancy count over 32 entry states, the
trackers' re-read pick, the error-address capture in the completion unit) and went to the RTL
owners. The placed top holds 71,571 cells with 3.5% SLVT on 34.6% of the spine and channels,
hold is met at both corners (+7.2 ps at the fast one), and the M7 and channel checks pass.

All slacks rest on the early lane abstract of the lane's placed database and are estimates.
Not checked: equivalence of the placed netlist, the early sign-off, and the top's IR drop.
