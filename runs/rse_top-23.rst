rse_top-23: every wide clock gate split
=======================================

This run (commit 5e91f47, lanes of rse_lane-18) split every clock gate of more than 256
registers before the tree, whatever drives its enable, to take the steering's read data gates
out of the root of their branches (``rse_top-22.rst``). Placement also saw the steering gates'
clock pins 250 ps early. The split reached 25 gates, against 9 that have a port-driven enable:
both steering gates, the six slot gates of each write-back queue and the payload gates of the
up and down stations of each port, each of 520 to 525 registers.

=================================== ============== ==============
Figure                              rse_top-22     rse_top-23
=================================== ============== ==============
Setup after the tree (flow)         -79.8 ps       +1.5 ps
Overflow after the first route      80 tracks      11 tracks
Overflow at the end of global route 6 tracks       7 tracks
Setup, SS (flow, routed)            -10.2 ps       -5.2 ps
Hold, FF (flow, routed)             +21.9 ps       +12.5 ps
Register clock mean, SS             401.4 ps       466.2 ps
Hold buffers                        14,729         16,909
=================================== ============== ==============

The steering path was closed after the tree, but the 22 copies of each of 16 more gates made
the whole tree 65 ps deeper, and the routed top then missed on ``f1_awready`` into the
write-back queue's ``awvalid`` register by 5.2 ps. The routed repair found 8,113 endpoints under
its 25 ps hold margin. The 7 tracks of overflow lie on M2 and M6 at the spine's edges with
lane 0 (x = 108.3 um) and lane 2 (x = 198.4 um) in the north 25 um, and in the die's top gcell
row. The run was not signed off. The next run keeps the split to the port-driven gates and
keeps the steering gates early for placement only.
