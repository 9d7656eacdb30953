rse_lane-15: the lane of release 1.0
====================================

This is the lane that ``make signoff`` built from a clean checkout of commit 2e878c5, standing
beside the locked limits, with an empty build folder (``runs/release-1.0.rst``). It differs
from rse_lane-14 in two settings of its own stages.

- The supply stacks from the M2 rails to the M5 straps no longer put their M3 and M4 pads on the
  routing tracks. With the pads on the tracks, the vias from the straps down to the macros' M4
  bars had got a definition of their own, as tall as a bar (96 nm), and the top's design rule
  check, which reads the lanes' macros without their bars, flagged each one under M4.W.3
  (run rse_top-18). Without it they share the stacks' one-width pad again, as in rse_lane-12.
- A first release build, at commit 2301fb2, stopped after the lane's detailed route with five
  markers at the lowest pins of the north-east data macro (a short and four spacing and
  end-of-line markers between two pairs of nets at 53.65 um by 129.9 and 130.3 um), which a
  second call on the same wires kept. The route stage now takes out the wires of the nets that a
  marker names and routes them again, at most three times (flow/lane/route_close.tcl)::

    lane route: 5 markers on 4 nets, routing them again

  after which the report holds no marker.

Giving up the pads on the tracks cost global routing 13 tracks: it ends with 20 tracks of
overflow on 20 gcell edges (9 on M2, 11 on M4, none a whole track short), across the supply
strap columns in the middle band and at the mouth of the corridor beside the south-east tag
macro, against 7 in rse_lane-14. Detailed routing ends with no violation.

The whole sign-off passed, the lock and the record checks included
(``rse_lane-15.signoff.txt``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================== ================== ==================
Figure                                   rse_lane-14        rse_lane-15
======================================== ================== ==================
Overflow at global route (tracks)        7                  20
Setup, slow, sign-off                    +34.3 ps           +34.2 ps
Hold, fast, sign-off                     +6.6 ps            +6.2 ps
Cells as placed                          36,563             36,105
Hold buffers (before SRAM inputs)        761 (0)            894 (0)
Utilization after routing                55.1%              54.6%
Clock skew at the registers              34.9 ps            18.1 ps
Static drop, VDD / VSS                   0.61% / 0.56%      0.56% / 0.50%
Power in the bench workload              57.6 mW            57.7 mW
Wire length                              389,770 um         386,902 um
Die area                                 19,382 um2         19,382 um2
======================================== ================== ==================

The SRAM clock branch comes 55 to 60 ps ahead of the register mean at the slow corner (SRAMs
262.0 to 266.2 ps against 321.5 ps), and no hold buffer stands before an SRAM input.

Not checked: the design rule check ran on 40 of the die's 198 windows, as sign-off draws them.
SRAM figures rest on the kit's typical-only macro views and are estimates. Global routing is
not free of overflow (pending row lane-grt-overflow).
