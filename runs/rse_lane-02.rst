rse_lane-02: outline from the shortened RTL
============================================

The lane RTL with its long paths shortened (32bc656) ran through placement on the outline of
run rse_lane-01 and then on a smaller one derived from the result. Synthesis now met the clock::

  Note: [FLOW-040] 30795 cells, 9041 of them registers, area 12885.8; the clock of 937 ps is
  met with 23 ps to spare

On 116.10 by 186.30 um the placed cells filled only 45.9% of the core less the macros, with
setup met by 48.1 ps. Their area with taps, 6,065 um2, needs 11,660 um2 of free core at 52%.
With the top's aspect (die 1.2 times as tall as wide, a 90 um spine, 2 um edge gaps and a 10 um
channel) that gives a lane of 110.43 by 181.98 um, as the lane outline note derives.

=========================== ================= =================
Figure                      116.10 x 186.30   110.43 x 181.98
=========================== ================= =================
Cells, placed               35,279            35,751
Utilization                 45.9%             52.1%
Setup WNS, slow (ps)        48.1              52.8
Setup TNS, slow (ps)        0                 0
Hold WNS, slow / fast (ps)  36.0 / 13.1       35.8 / 13.0
=========================== ================= =================

The smaller outline cost no slack, so it became the lane's outline. All lane pins fit on every
second M4 track of the east edge over 123 um, and the west macro column takes 154.6 um of the
180.9 um core height. The scan swap replaced 9,041 flops and the stitching made 16 chains of at
most 566.

Not checked: equivalence of this netlist and the early sign-off checks.
