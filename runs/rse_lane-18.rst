rse_lane-18: spread straps with the tag macros fed again
========================================================

This run (commit 421b5fd) keeps rse_lane-17's spread straps, the VSS straps half a pitch from
the VDD straps, and replaces the strap pair over each tag macro's middle, which the grid had
dropped, by one strap for each rail whose regular straps miss the middle by more than 1 um.
Over the west tag macros that is a VSS strap 0.24 um from the middle and over the east ones a
VDD strap 0.04 um from it. The lane has 63 supply pins on each rail again.

=================================== ============== ============== ==============
Figure                              rse_lane-16    rse_lane-17    rse_lane-18
=================================== ============== ============== ==============
Overflow after the first route      12 tracks      5 tracks       15 tracks
Overflow at the end of global route 25 tracks      8 tracks       15 tracks
Setup, SS (sign-off)                +33.4 ps       not reached    +42.1 ps
Hold, FF (sign-off)                 +6.5 ps        not reached    +10.9 ps
Drop VDD / VSS (sign-off)           0.56% / 0.50%  0.89% / 0.90%  0.50% / 0.51%
Cells as placed                     36,105         35,892         35,481
Register clock mean, SS (routed)    320.3 ps       309.8 ps       326.3 ps
=================================== ============== ============== ==============

The whole sign-off passed (``rse_lane-18.signoff.txt``)::

  SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The overflow did not hold at rse_lane-17's figure. The grid change moved no strap outside the
tag macros, but the placement came out different, and the 15 tracks (10 on M2, 5 on M4), each
one track over its adjusted capacity, now lie at the corners of the east bank macros: in the
corridor between the south-east data macro and its tag macro at the pin edge (53.6, 50.2 to
51.9 um), at that tag macro's upper corner and the channel's mouth above it (52.4 to 53.6 um,
58.1 to 67.3 um), and around the north-east data macro's lower east corner (84.9 to 88.4 um,
116.3 to 129.4 um), with two more in the middle band. None lies on a strap column any more.
Detailed routing ended with no marker, and the route stage's hold repair on the extracted
wires found the lane at its margin.

Not closed: the overflow, which stays in ``signoff/pending``. It now sits at the macros'
corners, where the wires to the east banks' pins turn round the macros, and no change to the
macro corners or the corridors was tried in this run.
