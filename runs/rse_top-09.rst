rse_top-09: first clock tree and global route of the top
========================================================

The tree starts at the clock pin in the middle of the south edge and runs up the spine. Each
lane's view gives the tree path from its clock pin to its registers (``max_clock_tree_path``,
265 to 440 ps at the slow corner depending on slew), and the tree builder counts it, so the lane
pins are reached well ahead of the spine's registers. The constraints are read again on the
built tree and setup and hold are repaired at both corners, with an 8 ps hold margin as in the
lane. The placement is that of rse_top-08.

::

  top timing slow: setup wns 4.2 ps, tns 0.0 ps, hold wns 8.4 ps, tns 0.0 ps
  top timing fast: setup wns 200.9 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps
  top clock slow: registers 465.8 to 499.6 ps (mean 478.2), lane pins u_lane0/clk 189.1, u_lane1/clk 181.2, ...
  top clock fast: registers 255.2 to 285.0 ps (mean 265.9), lane pins u_lane0/clk 115.4, u_lane1/clk 107.4, ...
  top size: 69423 cells, 2798 SLVT (4.0%), 8105 hold buffers, cell area with taps 11992 um2

The lane pins are clocked 289 to 297 ps before the spine's mean at the slow corner, so with
the lane's own tree of 292 to 374 ps the lane registers sit 0 to 80 ps after the spine's. Setup
met everywhere, but the hold repair inserted 8,105 buffers. Followed to the pins they delay,
5,358 sit on spine scan links, 2,294 on functional paths (most between the port input
registers and the steering's gated branch) and 104 before lane data inputs.

The first global route then overflowed badly. Its own repair step buffered 29,917 nets (32,632
buffers) that the router's repair called nets "into or over blocks that need sharper edges".
These are crosstalk cures, which no limit of the specification or of sign-off asks for, and the
run was stopped.

Causes and fixes
----------------

The spine's scan chains snaked through stripes of five rows and so crossed between gated
branches of the tree all the time. Each band is now stitched as in the lane: a nearest-neighbour
walk that counts a step onto another clock net 20 um longer, which leaves 844 links between
clock nets in 24 chains.

The router's crosstalk cures are turned off for the repairs after the tree and on global
routes (the tools folder holds the setting).

Before the repair, the global route had overflowed by 1,199 tracks, 759 of them on M6, where
the fabric ports' wires turn from their M7 pins over the lanes into the spine. M6 and M7 carry
no cell pins in the top, so their global routing reserve went from 0.25 to 0.10.

All three changes went into rse_top-10.
