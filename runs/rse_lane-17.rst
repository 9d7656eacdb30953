rse_lane-17: supply straps spread, and the tag macros' straps lost
==================================================================

In rse_lane-16 global routing ended with 25 tracks of overflow, all on the supply strap
columns in the middle of the lane (x = 50.6 and 72.2 um, y = 61 to 99 um). Each column held a
VDD strap and a VSS strap 0.192 um apart, and their stacks down to the M2 rails took M2 and M4
tracks in the same gcells, every 0.27 um up the column. The horizontal wires of the middle band
cross the lane on M2 and M4 only, and a gcell edge on a column kept 10 to 16 of its 21 to 22
tracks. In this run (commit d909b1d) the VSS straps stand half a pitch (2.7 um) from the VDD
straps, so that each column holds the stacks of one rail and loses about half as many tracks.

=================================== ============== ==============
Figure                              rse_lane-16    rse_lane-17
=================================== ============== ==============
Overflow after the first route      12 tracks      5 tracks
Overflow at the end of global route 25 tracks      8 tracks
Setup, SS (flow, routed)            +24.0 ps       +19.1 ps
Hold, FF (flow, routed)             +5.9 ps        -2.0 ps
=================================== ============== ==============

The 8 tracks (6 on M2, 2 on M4) no longer line up on one column. They lie at the east bank
macros' pin edge in the corridor between a data macro and its tag macro (53.6, 51.3 um), at the
tag macro's upper corner (53.0, 58.1 um), on one VSS column in the middle band (58.7, 92.3 um)
and beside the north-east tag macro (85.5, 124 um).

Hold missed by 2.0 ps at the fast corner on one bank queue register
(``g_bank[2].u_bank.queue[61]``) once the lane was extracted, where the repairs before detailed
routing had left it at their 8 ps margin. The route stage now repairs hold on the extracted
wires, to 12 ps (commits 6b92d89 and ea74b50), which took 72 buffers and left hold at
+12.1 ps and setup at +19.1 ps (the repair's log lines are in the tools folder's notes).

Sign-off, run whole with --record, failed the drop and was stopped before its timing checks
ended, since the lane was rebuilt under it::

  FAIL  ir           0 of 2 items passed, 989 s
        fail drop/VDD: 0.89343 % (at most 0.8), 6.25 mV at g_bank[2].u_bank.u_tag.u_macro (61.105, 124.224)
        fail drop/VSS: 0.89914 % (at most 0.8), 6.29 mV at g_bank[0].u_bank.u_tag.u_macro (26.475, 123.84)
        note: static, with ideal supplies: VDD over its 60 pin shapes on M5; VSS over its 63 pin shapes on M5

The 24 checks before it passed, DRC and LVS among them. The lane had 63 and 66 supply pins in
rse_lane-16. The strap pair over each tag macro's middle now overlapped or stood too close to
a regular strap, and the power grid generator dropped it without a message, so the tag
macros were fed again from straps up to 2.7 um away, which is the 0.9% that the pairs were
added for. An offset of 0.045 um for the regular straps cleared the pairs but moved the columns,
and global routing then overflowed by 58 tracks with setup at -79.9 ps (trial, not recorded
further). The next run, rse_lane-18, keeps the offset and adds one strap for each rail that
misses a tag macro's middle by more than 1 um, 0.25 um clear of the other rail's strap; the
generator was seen to drop such a strap at 0.14 um and keep it at 0.24 um.

Not checked on this layout: the timing checks of sign-off, flat timing and the own checks.
