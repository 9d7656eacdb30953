rse_lane-05: the early SRAM clock in the tree
==============================================

This run took the placed lane of run rse_lane-04 through the flow's clock tree step twice, once
with the stock settings and once with ``-latency_as_skew``, to see whether the tree builds the
60 ps early SRAM branch that the constraints ask for. The timing repair after the tree was left
out in both (``SKIP_CTS_REPAIR_TIMING``), so only clock arrivals were read.

With the stock settings the tree balanced the SRAMs with the registers and left the -60 ps of
the constraints standing as an ideal latency on their clock pins::

  [WARNING CTS-0940] 9 clock pins of registers, such as g_bank\[0\].u_bank.u_data.u_macro/clk,
  are timed as ideal, not by the tree, since a latency stands on them or before them

With ``-latency_as_skew`` the tree built the offset and removed the latency::

  [INFO CTS-0901]  Latency 286.1 - 352.9 ps, skew 66.8 ps, largest slew at a register 38.6 ps

Mean clock arrival with the propagated tree and placement parasitics:

================================= ============ ============ ============ ============
Tree                              Registers,   SRAMs,       Registers,   SRAMs,
                                  slow (ps)    slow (ps)    fast (ps)    fast (ps)
================================= ============ ============ ============ ============
Stock                             280.5        277.7-281.5  153.5        152.4-157.3
``-latency_as_skew``              339.8        280.8-286.9  188.9        157.9-160.4
================================= ============ ============ ============ ============

The SRAMs come 53 to 59 ps ahead of the registers at the slow corner and about 30 ps ahead at
the fast one, because the offset is built in cells whose delay shrinks with the corner. The
tree reached that by delaying the registers by 59 ps rather than by clocking the SRAMs earlier,
so the lane's insertion delay, which the top balances against, grew from 281 to 340 ps.

The lane's settings now give the tree ``-latency_as_skew``. Not done: the constraints were not
read again after the tree (port budgets need the tree's reference pin), so no setup or hold
figure of this run counts, and hold at the SRAM inputs at the fast corner, where the offset is
only 30 ps, is still to be measured once the tree step re-reads the constraints and repairs.
