rse_lane-20: placement aimed at 90% of the routing capacity
===========================================================

rse_lane-18 ended global routing 15 tracks over the adjusted capacity, each edge one track
over, around the east bank macros. A look at the nets on the worst edges (the mouth of the
slot between the south-east tag macro and its data macro, at x = 53.6 um) showed what runs
through the slot: 22 nets that join cells in the bank channel (x = 43 to 50 um) with cells in
the strip along the spine-facing edge beyond the data macro (x = 89 to 96 um, y = 18 to 51
um), most of them line-slot and result-logic nets. The data macro blocks M1 to M4 over its
whole area and M5 runs north-south, so between the channel and that strip the only east-west
ways are the slot, the edge strip and the open band above the tag macro.

The placer already runs routability-driven, but it spreads cells only until the routes it
estimates reach the whole capacity. This run (commit 1623785) sets its target to 90% of the
capacity, so that the crowded places near the slot mouths are spread further. Nothing else
changed, and the thread count of the flow (8) is the same.

=================================== ============== ==============
Figure (flow)                       rse_lane-18    rse_lane-20
=================================== ============== ==============
Overflow at the end of global route 15 tracks      9 tracks
Overflow by layer                   10 M2, 5 M4    6 M2, 3 M4
Setup at global routing, SS         -8.2 ps        -4.1 ps
Setup, SS (routed)                  +37.1 ps       +16.8 ps
Hold, FF (routed)                   +12.1 ps       +12.1 ps
Hold buffers                        1,073          712
Cells as placed                     35,481         35,951
Utilization, core less macros       54.5%          54.5%
=================================== ============== ==============

Six of the nine edges still lie at the south-east slot's mouth and at its tag macro's upper
corner (x = 53.0 to 54.2 um, y = 50.2 to 52.4 and 58.1 to 61.0 um), and two in the middle
band (77.0, 82.7 um and 85.5, 125.4 um). Every edge has free tracks, and detailed routing
ended with no marker.

Other trials on the same commit, run through global routing with four threads:

- Partial placement blockages (40% density) at both ends of each east slot stopped in the
  detailed placement check, since the boxes covered fixed edge cells beside the tag macros.
  They were not run further, because the congested edges lie inside the macros' halo, where
  no cell stands anyway: the wires pass through.
- The 90% target with a 4.32 um slot gave 8 tracks, at the north-east slot's mouth instead,
  with 913 hold buffers against 664. The one track fewer did not justify the extra buffers.
- The 90% target with each tag macro moved to the die edge, beyond its data macro, so that
  the band above the data macro is open from the channel to the spine-facing strip, gave
  1,935 tracks on 1,479 edges: the tag macros' pins were then reached only along the edge
  strip.

The whole sign-off with --record (``rse_lane-20.signoff.txt``) passed::

  SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup at +24.0 ps (rse_lane-18: +42.1 ps), hold at +11.0 ps (+10.9 ps), 57.4 mW, and a
drop of 0.52% on VDD and 0.51% on VSS against the lane's 0.8% share. The lane lost 18 ps of
setup margin against rse_lane-18 and needed 361 fewer hold buffers. It is now the lane of
record, and the top was laid out again on its views (rse_top-30).

Not closed: the overflow of 9 tracks, which stays in ``signoff/pending``.
