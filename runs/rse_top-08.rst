rse_top-08: placement of the shortened spine
============================================

The spine RTL of commit 554cf61 registers the read-error address, the credit reserve, the page
trackers' next marks and the queue head, and gates the lanes' scan outputs with ``scan_en``.
Synthesis gives 48,327 cells with 18,792 registers (6 ps to spare by its own estimate, the
latest path ``u_table.state`` to ``u_table.picked_entry``). The top was placed against the
routed lane's views, with the same floorplan and grid as rse_top-07.

::

  top timing slow: setup wns 53.9 ps, tns 0.0 ps, hold wns 23.0 ps
  top timing fast: setup wns 248.7 ps, tns 0.0 ps, hold wns 7.0 ps
  top size: 60045 cells, 1528 SLVT (2.5%), cell area with taps 11146 um2, lanes 80384 um2, die 312.876 x 375.570 um
  top utilization: 30.6% of the core less the lanes

Every path meets at the slow corner. The nearest ones are a lane output into the write-back
queue's order register and the spine's own wide captures::

  u_lane2 -> g_port[1].u_wb_queue.order[0]              +53.9 ps
  u_table.state[84] -> u_table.picked_entry[0]          +55.3 ps
  g_port[0].u_port_in.write_id[3] -> u_snoop.done_line_q +56.6 ps
  g_port[0].u_port_in.write_id[3] -> u_completion.write_error_addr +57.5 ps

Lane scan outputs in the flow
-----------------------------

The flow leaves ``scan_en`` and ``test_mode`` free so that shift paths get their hold repair,
and so it timed the new AND gates on the lane chains at the functional clock. That is a path
that sign-off never checks at that period. Its func mode holds the gate closed by case analysis,
and its shift mode times the path at 10 ns. The repair could not meet it either, since the lane
view alone gives about 670 ps from the clock to the chain output. We therefore left the lane
outputs' setup out of the flow's own constraints by a false path through the lanes'
``scan_out`` pins, and kept their hold. A split into two modes in the flow would have timed the
same paths and cost a second repair pass on every stage. The spine's own chains are not gated,
so their outputs are still timed in func by the flow and by sign-off. Sign-off's constraints
are unchanged.

The repair after placement found 78 failing endpoints and closed them, removing 4,558 buffers
and swapping 11,863 cells to another threshold. No hold violation was found.

============================ ============== ==============
Figure                       rse_top-07     rse_top-08
============================ ============== ==============
Setup WNS, slow (ps)         -60.9          +53.9
Setup TNS, slow (ns)         -0.72          0
Hold WNS, fast (ps)          6.9            7.0
Cells, placed                71,765         60,045
SLVT share                   3.8%           2.5%
Cell area with taps (um2)    12,601         11,146
============================ ============== ==============

The project's checks of the placed DEF pass: 1,298 M7 pin shapes and 221,976 M7 grid shapes
are off the reserved tracks, and the channels and edge gaps are as the floorplan states.

The lane views used here were written from the routed lane before the pool of write-back
credits went from four to three in the shared package, so the lane's credit counter in them is
one bit wider than the RTL's. The lane's ports are the same in both.
