rse_lane-08: first routed lane at sign-off timing
=================================================

The layout of run rse_lane-07 was routed, filled, streamed to GDS, and its views were written.
The flow's own timing on extracted parasitics read +31.8 ps of setup at the slow corner and
-0.5 ps of hold at the fast corner. Sign-off's timing checks (``--only slack,electrical``, 3.5
minutes) agreed within a few picoseconds::

  FAIL  slack        34 of 36 items passed, 220 s
        fail hold/func/FF: -0.001404 ns (at least 0), u_line_table.g_data[4].data[498]$_DFF_P_/QN
        to u_line_table.g_data[5].data[498]$_DFF_P_/SI; 7 of 17635 endpoints miss, by 0.004933 ns in all
  figures: period_ns=0.937 setup_slack_ns=0.037634 hold_slack_ns=-0.001404

Cause
-----

The seven failing ends are scan links between the same bit of two line slots, which the
placement puts side by side and the location-based stitching chains in turn. Each slot has its
own clock gate, and the capturing slot's gated branch arrived 36 ps later than the launching
one, less 12 ps of common path. The repair after global routing had brought these links to its
2 ps margin on estimated parasitics, and the extracted wires of the gated branches took that
away.

Fix
---

The hold margin went from 2 to 5 ps. With it the same layout read:

=================================== ================== ==================
Sign-off figure                     Margin 2 ps        Margin 5 ps
=================================== ================== ==================
Setup WNS, worst mode and corner    +37.6 ps           +45.0 ps
Hold WNS, worst mode and corner     -1.4 ps (FF)       +2.6 ps
Electrical                          passed             passed
Hold buffers                        1,817              2,508
Of them on scan links only          n/a                1,608
Of them before SRAM inputs          0                  0
=================================== ================== ==================

The margin bought hold with 700 more buffers, nearly all on scan links between gated branches,
which run rse_lane-10 removes at the source. The views from this layout were the first routed
views of the lane for the top.
