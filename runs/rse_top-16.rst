rse_top-16: release rebuild of the top with the bump-fed mesh
=============================================================

The top was rebuilt from a clean checkout, on the lane of rse_lane-12, with three changes that
the first whole sign-off (rse_top-15) and the first flat timing (flat-01) called for.

Supply mesh
-----------

Run rse_top-15 fed the supply over the M9 pin shapes, which made the top's mesh look better
than it is. Given the bump sites as sources, each as points over a 16 um pad, the layout of
rse_top-14 dropped 3.23% on VDD and 2.43% on VSS (a power and drop run on that layout). The
current map showed the lanes' current entering in the row of via stacks nearest each lane's
centre, and the three M5 straps along each lane's outer edge, over the bank macros, had no via
stack at all: the M8 bars ended at the outermost M9 straps, 17 um inside the die. The grid now
runs the M8 bars to the die edges, widens the M9 straps from 4 to 8 um and moves the bump rows
so that they end 12.5 um from the north and south edges, where a trial showed the port logic
dropping most with the lanes taken out. Wider M8 bars (1.6 and 2 um) were tried and dropped,
because the grid generator then left out every ground bar and strap.

============================== ============= =============
Drop, sign-off's analysis      VDD           VSS
============================== ============= =============
rse_top-14, fed at M9 pins     2.18%         1.87%
rse_top-14, fed at the bumps   3.23%         2.43%
rse_top-16, fed at the bumps   2.35%         1.97%
============================== ============= =============

Port inputs
-----------

Flat timing (flat-01) missed by 2.9 ps on two ready inputs into clock gate enables, because the
lanes' registers, clocked about 28 ps after the top's, move the mean arrival that the port
budgets count from. The flow now times the main clock's inputs 20 ps past their budgets. The
first route of this run then missed at sign-off by 18.6 ps on ``f0_arready``: the routed repair
had taken out its port buffer, and the BUFx2 put back after the repair drove 28 fF up the spine
with a 229 ps slew. The buffers put back there are now BUFx6f, and the route stage was run
again::

  [INFO RCX-0911] Round 2 kept: setup slack 9.243, total 0.000, hold slack 10.144, pins at or over limits 0.
  top route: 3 inputs without a buffer: f0_arready f0_wready {lite_wdata[4]}
  top timing slow: setup wns 3.6 ps, tns 0.0 ps, hold wns 17.7 ps, tns 0.0 ps
  top timing fast: setup wns 172.3 ps, tns 0.0 ps, hold wns 8.3 ps, tns 0.0 ps
  top size: 65666 cells, 4942 SLVT (7.5%), 3638 hold buffers, cell area with taps 11765 um2

Sign-off's slack check then passed (setup +18.6 ps at the slow corner, hold +4.2 ps at the
fast one), and flat timing passed in every mode and corner (run flat-02).

Whole sign-off
--------------

The whole sign-off of this layout failed two checks and left the drop open::

  FAIL  drc          3 of 4 items passed
          fail rule/M9.W.5: 20 of 'Max. width of M9 : 2000nm' at (156.54, 187.78) in rse_top ...
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for rse_top: run once with --record, and commit it
  OPEN  ir           0 of 2 items passed
  SIGNOFF FAIL rse_top (not signed off): 26 passed; failed: drc, record; open: ir

M9 wires may be at most 2 um wide, so the 8 um straps of this run, and the 4 um straps of every
run before it, break the deck's rule. The next run (rse_top-17) builds M9 from narrow straps.
The record check wants one run with ``--record``, which the next whole run makes.
