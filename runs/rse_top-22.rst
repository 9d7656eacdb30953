rse_top-22: the port band over the north lanes
==============================================

In rse_top-21 global routing ended with 51 tracks of overflow, 49 of them on M6 in two columns
at the north lanes' inner edges (x = 105.45 and 201.78 um, from y = 337 um to the die's top
edge). Every wire of a fabric port whose pin stands over a north lane turns from M7 onto M6
near the north edge and runs on M6 into the spine, since the lanes block M1 to M5. The lane
strap nearest the spine is crossed by all of them, and its via stacks took every second M6
track under each M8 bar there. In this run (commit e9eb8a6, lanes of rse_lane-17) the lane
straps within 16.2 um of the spine get no stacks in the north 40 um of the die; they take
their current from the stacks further south along the same straps.

=================================== ============== ==============
Figure                              rse_top-21     rse_top-22
=================================== ============== ==============
Overflow after the first route      94 tracks      80 tracks
Overflow at the end of global route 51 tracks      6 tracks
Setup, SS (flow, routed)            +21.8 ps       -10.2 ps
Hold, FF (flow, routed)             +10.8 ps       +21.9 ps
Hold buffers                        7,585          14,729
=================================== ============== ==============

The 6 tracks left (4 on M2, one each on M5 and M6) lie at the edge between the spine and lane 2
(x = 198.4 to 199.5 um), in the die's top gcell row.

Two things went wrong elsewhere. The enable of port 0's read data gate in the steering
(``g_port[0].u_steering.u_data_gate``), from the port's beat register, missed setup by 80 ps
after the tree, by 127 ps at global routing and by 10.2 ps routed, after the LVT swap of the
route stage. The gate clocks its registers all down the spine and stands at the root of a deep
branch, as the write data gates did before they were split (``rse_top-20.rst``), but its
enable does not come from an input port, so it was not split. Gates of more than 256
registers are now split whatever drives the enable, and placement sees the steering gates'
clock pins 250 ps early until the tree is built (commit 5e91f47).

The routed repair, whose hold margin is 25 ps, found 8,507 endpoints under it and added about
8,600 buffers. These lanes' earliest registers were clocked 13 ps sooner than in rse_lane-16
(the view's min_clock_tree_path 230.3 ps against 243.3 ps), so the lane outputs captured in
the spine's stations fell under the margin together. The next lane, rse_lane-18, is back at
rse_lane-16's arrivals. This run went through GDS only and was not signed off.
