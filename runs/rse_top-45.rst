rse_top-45: the top after the second round of RTL repairs
=========================================================

The repairs of ``runs/bench-03.rst`` changed the spine in two places. Each port's pending-write
list keeps its answered slots in a ring in B order, and each write-back queue holds the locked
line in a register of its own, ahead of its arrival order, with the table's lock state and
locked entry sent to both queues. Synthesis gives 63,376 cells against 62,476. The floorplan,
pin plan, grid, channel blockages and flow settings are those of rse_top-44, with the lanes of
rse_lane-23 (RTL of commit c922d39).

=================================== ================ ================
Figure                              rse_top-44       rse_top-45
=================================== ================ ================
Cells, synthesized                  62,476           63,376
Cells, as placed (flow)             (not recorded)   93,140
Hold buffers (flow)                 20,142           14,450
SLVT share (flow)                   7.3%             7.8%
Setup, SS, flow (routed)            +21.6 ps         +26.7 ps
Setup, SS, sign-off                 +34.9 ps         +35.5 ps
Hold, FF, sign-off                  +19.8 ps         +13.6 ps
Overflow at the end of global route 1 track (M3)     0
Power with the lanes                255.1 mW         256.1 mW
Drop, sign-off's analysis           2.84% / 2.29%    2.84% / 2.29%
Drop, own check (spread current)    1.52% / 0.97%    1.53% / 0.98%
=================================== ================ ================

Global routing read -14.0 ps at the slow corner and -8.4 ps of hold at the fast corner before
the route stage's repairs, which closed both. Global routing ends with no overflow, where
rse_top-44 ended with one track on an M3 edge in the spine, and detailed routing ended with no
violation.

The whole sign-off with ``--record`` ran at commit bdfd7ac, with the lane's whole run of
rse_lane-23 in place, and reads SIGNOFF FAIL on one item, besides the drop, which stays open
under its ``tool:`` row (``rse_top-45.signoff.txt``)::

    FAIL  slack        35 of 36 items passed, 645 s
            fail min_period/func/SS: -0.003266 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss, by 0.01306 ns in all
    OPEN  ir           0 of 2 items passed, 1926 s
            fail drop/VDD: 2.8384 % (at most 1.7), 19.9 mV at u_lane2 (250.952, 279.576) [open: tool: ...]
            fail drop/VSS: 2.2924 % (at most 1.7), 16 mV at u_lane1 (53.072, 90.648) [open: tool: ...]
    SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The minimum period comes from the lane's timing view, which the lane's flow writes from its own
extraction of the routed lane. There the lane's worst internal path, inside a bank from
``result_hit`` to ``result_lookup``, reads -2.8 ps, so the view gives the lane's clock pin a
minimum period of 940.27 ps. Sign-off's extraction of the same lane reads that path at +3.8 ps
and flat timing at +3.9 ps (flat-19). The miss now stands as a row of ``signoff/pending``; the
row was written after this run had started, and the run was not repeated. A faster flavour on
the lane's worst paths would mend the view, but the top would then have to be laid out again on
it, which was not done.

The mutant check passes with three survivors, as in rse_top-44: one changes only the parked
lines' order (``rse_result.sv`` line 211), one the locked line's re-decode order
(``rse_lane.sv`` line 277) and one needs a range of 2^32 - 1 pages (``rse_page_streamer.sv``
line 55). The project's own drop check reads 1.53% on VDD and 0.98% on VSS, and still refuses a
supply fed at one bump (97.21%).
