rse_top-44: the top after the RTL repairs
=========================================

The RTL repairs of ``runs/bench-02.rst`` grew the spine. Each port now has four page trackers,
each of which reads its own discarded lines again on its ID with a 64-bit mask of lines in
flight, the single-line trackers queue up to four reads on one ID, tracker 7 serves only the
locked read, and the lock holds a line credit before ``snp_ready`` falls. Synthesis gives 62,476
cells against 48,311. The floorplan, pin plan, grid, channel blockages and flow settings are
those of rse_top-43, with the lanes of rse_lane-22 (commit c290fe0).

The first top layout after the repairs (before the page trackers' own re-reads) read -157.1 ps
at global routing, on the enable of each port's steering data clock gate from the port input
register's beat ID through the send decision. The data register's gate now opens on every
beat, since only the valid flops say whether the register holds a line, and that path left the
list. After the page tracker change the top reads:

=================================== ================ ================
Figure                              rse_top-43       rse_top-44
=================================== ================ ================
Cells, synthesized                  48,311           62,476
Cells, as placed (sign-off)         79,537           95,033
Hold buffers (flow)                 (not recorded)   20,142
SLVT share                          7.3%             7.3%
Setup, SS, flow (routed)            (not recorded)   +21.6 ps
Setup, SS, sign-off                 +40.6 ps         +34.9 ps
Hold, FF, sign-off                  +18.0 ps         +19.8 ps
Overflow at the end of global route 0                1 track (M3)
Power with the lanes                247.4 mW         255.1 mW
Drop, sign-off's analysis           2.79% / 2.25%    2.84% / 2.29%
Drop, own check (spread current)    1.50% / 0.96%    1.52% / 0.97%
=================================== ================ ================

The one overflowing edge is vertical, on M3 in the spine at x = 194.94 to 195.51 um,
y = 147.06 to 147.63 um, one track over; detailed routing ended with no violation.

The first whole sign-off of this layout read SIGNOFF FAIL on its gate-level check, from the
third random start of the final netlist::

    FAIL  gatesim      12 of 24 items passed, 636 s
            fail final/test=workload: fails from seed3: %Error: rse_fill_buffer.sv:288: Assertion failed in rse_tb.dut.u_u_lane0.u_fill_buffer.fill_beat_requested: fill_beat_requested: fill beat for slot 2, which has no request out

The lane's assertion waited for one cycle of the lane's registered reset. From a random
power-up state the top's own reset register can pass a single low cycle to the lane before the
top itself is in reset, so the lane's inputs still carried the top's random state when the check
started. Both lane assertions now wait for two low cycles in a row. Synthesis drops the flags
with the assertions, so the netlists of both levels are unchanged, and the layouts were rebuilt
from the new commit with the same figures.

The whole sign-off ran again at commit 3b7e3b7, with the lane's whole sign-off of the same
commit's lane in place, and reads SIGNOFF OPEN with 28 checks passed and only the drop open
(``rse_top-44.signoff.txt``)::

    PASS  gatesim      24 of 24 items passed, 727 s
    OPEN  ir           0 of 2 items passed, 1351 s
            fail drop/VDD: 2.8357 % (at most 1.7), 19.8 mV at u_lane2 (250.952, 279.576) [open: tool: ...]
            fail drop/VSS: 2.2914 % (at most 1.7), 16 mV at u_lane1 (53.072, 90.648) [open: tool: ...]
    SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Between the two runs the bench's workload run went back to the sustained workload alone (the
burst case and the seven draws moved to the ``all_changed`` run), so the power of the second run
(255.1 mW, each lane at 58.4 mW) is lower than that of the first (275.5 mW, each lane at 61.4
mW), which took the burst case's activity too. The setup figure of the first run was +28.9 ps.

The drop stays open under its ``tool:`` row: sign-off's analysis draws each lane's whole current
at one node. The project's own check with the current spread along the lanes' straps
(``make top-drop``) reads 1.52% on VDD (10.7 mV) and 0.97% on VSS (6.8 mV), against the top's
share of 1.7%.

The mutant check of the top passed at its bars with three survivors: the parked lines' choice
rotation in ``rse_result.sv`` (order only), the locked line's re-decode order in ``rse_lane.sv``
line 277, and bit 31 of the page count (known, needs a range of 2^32 - 1 pages).
