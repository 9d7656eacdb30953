rse_top-07: power grid of the top
=================================

The placement runs built the top's grid from M1 and M2 rails and M5 straps 5.4 um apart in the
spine and the channels, M8 bars 1.6 um wide every 10.8 um a rail, and M9 straps 2 um wide every
25 um a rail, with a hand-built via stack from M8 to every M5 strap at every fourth M6 track.
The bump sites lie on a 50 um grid for each rail, on every second M9 strap of the rail. A
static drop analysis of the placed top (rse_top-06 layout), fed at those bump sites only, with
M8 and M9 given the extraction rules' resistance and a switching activity of 0.1 on every net
(35.8 mW at the slow corner, the lanes' own current left out), gave::

  Net              : VDD
  Worstcase IR drop: 5.68e-02 V
  Percentage drop  : 9.02 %
  Net              : VSS
  Percentage drop  : 3.79 %

against the top's share of 1.7%.

Cause
-----

The worst cells sat in the west channel between lanes 0 and 1 (x = 37 to 43 um, y = 190 um),
where the placer puts the snoop registers. The spine's M5 straps in a channel are only as long
as the channel less the lanes' halos (185.5 to 190.4 um), and no VDD bar crossed them: the
nearest ran at y = 180.7 and 191.5 um. The channel's rows were fed from the spine through their
0.018 um M2 rails alone, over up to 110 um. A VSS bar happened to cross the channel, which is
why VSS dropped less.

Fix
---

The grid script now places the M8 bars from the lanes' positions, so that one bar of each rail
runs along the middle of the channels. The bars are 1.0 um wide every 5.4 um a rail. With the
channel fed, the next worst cells were at the spine's east edge, up to 4.2 um of rail from the
last strap, and then around the write-back queues' clock gates. Halving the spine's strap pitch
to 2.7 um, widening the M9 straps to 4 um and a stack at every second M6 track brought both
rails near the share:

=================================== ============ ============ ============
Figure                              Before       Channel bars All changes
=================================== ============ ============ ============
Static drop, VDD                    9.02%        3.13%        1.84%
Static drop, VSS                    3.79%        3.24%        2.18%
Via stacks, VDD / VSS               not kept     13,668 /     34,782 /
                                                 14,760       36,180
M7 shapes checked, reserved tracks  64,044, pass n/a          212,886, pass
Setup WNS at placement, slow (ps)   -48.4        -71.7        -60.9
=================================== ============ ============ ============

The setup figures move with the placer's draws (rse_top-05), and the worst path of the last run
is again a lane scan output (-60.9 ps). The M5 straps now take about one track in seven of M5
in the spine, twice as many as before.

These drops are an estimate of our own and miss the target on both rails: the activity is
assumed, the lanes' current, which also flows through this mesh, is left out, and sign-off will
use the workload's activity. Not checked: sign-off's ir check, current density, and the
router's DRC on the hand-built stacks, whose M6 jogs and M7 pads have not yet been routed
around.
