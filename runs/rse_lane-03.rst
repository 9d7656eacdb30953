rse_lane-03: the lane flow with its checks
===========================================

The lane RTL of e622911 ran through the whole lane target for CI: synthesis, floorplan, placement
and repair, the flow's own checks (untimed endpoints, names in the constraints that match
nothing, macro legality, supply connections), the project's floorplan check, equivalence of the
placed netlist with the RTL, and the early sign-off checks on the placed DEF.

::

  lane timing slow: setup wns 50.2 ps, tns 0.0 ps, hold wns 35.7 ps
  lane timing fast: setup wns 205.9 ps, tns 0.0 ps, hold wns 13.2 ps
  lane size: 36800 cells, 0 SLVT (0.0%), cell area with taps 6183 um2, macros 8132 um2
  lane utilization: 53.1% of the core less the macros
  lane constraints: every name matches

The equivalence check of the placed netlist against the RTL proved them equal with scan_en
held at 0.

The early sign-off run on ``build/rse_lane/rse_lane.placed.def`` passed lock, placement (taps),
exceptions, constrained and sdc, and ended SIGNOFF PARTIAL as an early run does. It took
2 minutes 17 seconds.

The nearest paths at placement were ``u_fill_buffer.fill_state`` to ``engine_granule``
(+50 ps), the miss queue state to ``u_result.out_revoked`` (+57 ps) and the line table (+63 ps).
Into the macros the worst setup slack was 116 ps and out of them 145 ps. With the 60 ps early
macro clock of the constraints, the worst hold slack at a macro input at the fast corner was
72 ps.

=========================== ============ ============
Figure                      rse_lane-02  rse_lane-03
=========================== ============ ============
Cells from synthesis        30,795       31,368
Cells, placed               35,751       36,800
Utilization                 52.1%        53.1%
Setup WNS, slow (ps)        52.8         50.2
=========================== ============ ============

Not checked: clock tree, routing and everything after them; the early run judges no slack.
