rse_lane-11: hand-off layout
============================

The lane RTL changed after run rse_lane-10 (three write-back credits per lane instead of four),
so the layout was built again with the same flow, from synthesis to the views, in about 6
minutes. This is the lane's hand-off: the database in ``build/rse_lane`` and the views that
``make lane-final`` writes there. The whole sign-off passed in 24 minutes::

  SIGNOFF PASS rse_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record
  figures: ... synth_cells=28895 ... cell_area_um2=5947.5 wire_length_um=4.2932e+05
  power_mw=57.719 period_ns=0.937 setup_slack_ns=0.021009 hold_slack_ns=0.005958

The record check had nothing to compare with, since this run wrote ``runs/signoff.csv``
(``--record``). The full list of checks is in ``rse_lane-11.signoff.txt``.

======================================== ==================
Figure                                   Value
======================================== ==================
Cells from synthesis                     28,895
Cells as placed, after routing           36,895
Hold buffers                             881
Of them before SRAM inputs               0
Of them before scan inputs               155
Links between clock gate groups          201
Utilization after routing                51.7%
Overflow at global route (tracks)        1,328 (11 gcell edges short)
Detailed route violations                0
Setup WNS at global route, slow          -9.0 ps
Static drop, VDD / VSS                   0.56% / 0.46%
Power in the bench workload              57.7 mW
DRC markers judged                       0 (15,022 in the nine stock rules)
======================================== ==================

Sign-off timing (func and shift have the same hold; TNS is zero everywhere):

=============== ============= ============= ============= ================================
Corner          Setup, func   Hold          Setup, shift  Worst hold end
=============== ============= ============= ============= ================================
SS              +21.0 ps      +8.3 ps       +6.62 ns      a lane input into ``beat_data``
TT              +187.1 ps     +11.0 ps      +6.72 ns      a lane input into ``beat_data``
FF              +235.7 ps     +6.0 ps       +6.77 ns      a scan link into the miss queue
=============== ============= ============= ============= ================================

The clock reaches the registers at 315 ps on average at the slow corner and 174 ps at the
fast one, with 26 ps of skew among them, and none of the 1,260 port registers stands more than
10.1 ps from the mean. The worst clock slew at a register is 30 ps. In the flow's own extraction
the SRAM clock pins come 47 to 58 ps ahead of the register mean at the slow corner and 22 to
32 ps at the fast one, and the worst SRAM input holds by 21.5 ps at the fast corner.

The worst setup path is again the decoder's base rebuild into its heap window compare, at
+21 ps. It is the same path as in run rse_lane-10 (+36.5 ps), and the difference came with the
new placement.

Not done: the global route still overflows at the channel mouths, as in run rse_lane-07, and
detailed routing closes regardless. DRC ran on 46 of the die's 228 windows, as sign-off draws
them. The SRAM figures rest on the kit's typical-only SRAM views and are estimates.
