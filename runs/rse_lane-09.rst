rse_lane-09: first whole sign-off of the lane
=============================================

The layout of run rse_lane-08 went through the whole sign-off (``-j 8``, 31 minutes). Its
checks gave 25 passes, 6 with nothing to judge, and three failures::

  FAIL  ir           0 of 2 items passed, 1012 s
        fail drop/VDD: 0.9 % (at most 0.8), 6.3 mV at g_bank[0].u_bank.u_tag.u_macro (26.475, 125.28)
        fail drop/VSS: 0.89914 % (at most 0.8), 6.29 mV at g_bank[0].u_bank.u_tag.u_macro (26.475, 124.896)
  FAIL  mutants      1 of 2 items passed, 1060 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for rse_lane: run once with --record, and commit it
  SIGNOFF FAIL rse_lane (not signed off): 25 passed; failed: mutants, ir, record

Timing, clocks, routing, DRC, LVS, equivalence and the gate-level simulations all passed, with
+45.0 ps of setup and +2.6 ps of hold at the worst mode and corner. DRC ran on 46 of the die's
228 windows and did not judge 14,519 markers of the nine rules that stock blocks break too.

Cause
-----

The drop is that of the two west tag macros. The regular strap pairs stand 5.4 um apart, and
over the west tag macros they fell 2.0 and 3.4 um either side of the macro's middle, so its
supply came that far along its own M4 bars. The east tag macros, with a strap 0.5 um from the
middle, dropped 4.0 mV, and the data macros, with a strap near their middles too, 1.2 mV.

The mutants check belongs to the bench, which runs the whole engine and reaches the lane only
through the top. Its six survivors are in the miss queue, the fill buffer, the result and one
clock gate enable. The record check had no row to compare with, which only a run with
``--record`` writes.

Fix
---

Each tag macro now gets a strap pair of its own over its middle (run rse_lane-10), which the
sign-off's drop check alone put at 0.56% on VDD and 0.47% on VSS on that layout. The mutant
survivors are left to the bench. The next whole run records its figures.
