rse_lane-01: first placement of the lane
=========================================

The first committed lane RTL (646171d) ran from synthesis through placement and the
post-placement timing repair, on an outline of 116.10 by 186.30 um chosen for a core of about
21,600 um2 at the aspect the top needs. This was the first run of the lane flow on real RTL.

Synthesis gave 38,672 cells with 8,919 registers and warned that the clock was out of reach::

  Note: [FLOW-040] 38672 cells, 8919 of them registers, area 13732.9; the clock of 937 ps is
  missed by 222 ps, by an estimate of the layout

After the scan swap, port buffering and repair, 46,063 cells filled 52.9% of the core less the
macros, and setup at the slow corner failed::

  lane timing slow: setup wns -93.2 ps, tns -70079.1 ps, hold wns 37.1 ps
  lane timing fast: setup wns 244.3 ps, tns 0.0 ps, hold wns 14.2 ps

Cause
-----

The failing paths were RTL depth, not placement. The worst had 36 cells between
``u_fill_buffer.engine_context`` and ``u_result.out_revoked``, because the fill buffer's answer
and the result stage's tag clear were one cycle. The other families were the base rebuild and
heap window compare in the decoders' first stage (``stage1_*`` to ``result_lookup``, -86 ps) and
the miss queue state to the park macro's ``ce_in`` (-80 ps). The last of these also pays the
60 ps by which the constraints clock the macros early.

Fix
---

The paths went back to the RTL with their endpoints and depths, and the next lane commit split
them. The cell count is far above the plan's 20,000, so the outline was to be derived again from
the next placement.

======================== ============== ============
Figure                   Planned        This run
======================== ============== ============
Cells, placed            20,000         46,063
Setup WNS, slow (ps)     -47 or better  -93.2
Utilization              52%            52.9%
======================== ============== ============

Not checked in this run: equivalence, the project's floorplan check and the early sign-off
checks, which were not yet in the flow.
