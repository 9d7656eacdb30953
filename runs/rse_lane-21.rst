rse_lane-21: east tag macros at the far end of their data macro (trials, not kept)
==================================================================================

rse_lane-20 ends global routing with 9 tracks of overflow, 5 of them at the west mouth of the
slot between the south-east tag macro and its data macro, where the slot opens onto the bank
channel. A zoomed picture of the routed lane shows the slot filled with M2 and M4 wires over
its whole length, from the channel (x = 53.8 um) to the strip along the spine-facing edge
(x = 87 um). Of the 52 nets whose guides run through it, about half are two-pin nets from cells
in the channel (x = 44 to 51 um, y = 28 to 50 um) to repair buffers just past the data macro's
north-east corner (x = 89 to 91 um, y = 40 to 51 um). For those the slot is the shortest way.
At its west mouth they meet the tag macro's pin escapes and the traffic along the channel.

We moved each east tag macro to the east end of its data macro, so that its pins face the open
area above the data macro instead of the channel, and the slot's west mouth becomes a gap of
6 um next to the channel. These trials ran in separate checkouts of commit 9480e2f through
global routing with four threads. A run of rse_lane-21 with the flow's eight threads gave the
same figures, so the thread count does not move the placement. The congestion report of the
last global route was written by a trial copy of ``flow/lane/grt_repair.tcl``.

=========================== ========== ========= ======== ======== ===========
Trial (global routing)      overflow   setup SS  hold     cells    clock mean
=========================== ========== ========= ======== ======== ===========
rse_lane-20                 9          -4.1 ps   +4.1 ps  35,903   338.3 ps
rse_lane-21 (tags east)     1          -29.2 ps  -17.7 ps 36,846   376.5 ps
south-east tag alone        62         -18.6 ps  -3.4 ps  36,932   344.3 ps
tags 4.32 um from channel   164        +6.3 ps   -4.3 ps  36,331   322.0 ps
rse_lane-21, 2.40 um slot   53         -51.8 ps  -24.2 ps 36,652   375.1 ps
rse_lane-21, tags 2.16 back 16         -39.9 ps  -4.4 ps  37,108   371.8 ps
both of the last two        58         +4.8 ps   -5.8 ps  35,687   336.6 ps
rse_lane-21, target 0.85    61         -77.6 ps  -5.2 ps  36,360   369.5 ps
=========================== ========== ========= ======== ======== ===========

rse_lane-21 left one track, at the slot's new east mouth (x = 86.1 um, y = 51.3 um). Routed,
it gave setup +23.4 ps and hold +12.0 ps at FF with no router violation, but with 1,120 hold
buffers against 712 and the registers clocked 32 ps later on average (343.4 ps at SS).

Every small change to that floorplan gave much more overflow, so we compared the two
floorplans over four draws of the placer each (its own seed, then seeds 2, 3 and 4):

=========================== ================ =================================
Floorplan                   overflow         setup SS at global routing
=========================== ================ =================================
rse_lane-20                 9, 15, 22, 13    -4.1, -10.2, -48.1, -32.7 ps
rse_lane-21 (tags east)     1, 26, 26, 49    -29.2, -59.0, -47.9, -65.8 ps
=========================== ================ =================================

With the tags at the east end the overflow moves to the slot's east mouth and along the strip's
edge at x = 83 to 87 um, and it is larger on three draws of four. The single track of the
first draw is a lucky draw and not an effect of the floorplan, so rse_lane-20 stays the lane of
record and nothing was committed. On rse_lane-20's floorplan the overflow ranges from 9 to 22
tracks with the draw, always at the south-east slot's west mouth and in a few places of the
middle band. It stays in ``signoff/pending``. None of the trials was signed off.

Partial blockage at the slot mouths
-----------------------------------

A later trial (checkout of commit 37ba9f0, whose lane RTL is the frozen one) tried to leave
routing room where the slots open onto the channel, with a blockage of 40% density over the
channel's last 6 um next to each east slot (x = 45.79 to 51.79 um, y = 44.04 to 60.20 um and
119.08 to 135.24 um). As a hard partial blockage it stopped the detailed placer, because 118
fixed end caps and tap cells lay under it::

    [WARNING DPL-9532] 118 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_161_2_Right_1808.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

As a soft blockage with the same density the global placer's figures did not move at all
(final overflow 0.0994 either way), and global routing ended with 88 tracks (23 on M2, 31 on
M3, 15 on M4 and 19 on M5), tightest at (39.9, 133.4) to (42.2, 135.7) um, in the channel west
of the blockage. It was not kept.
