bench-01: tests for the surviving mutants
=========================================

The whole sign-off of rse_top-28 and rse_lane-18 passed the mutant check at its bars, but listed
four survivors at the top and two in the lane. Each was read against the RTL to find the
behaviour that it breaks, and the testbench got a test for it where the ports can show it. The
runs below are ``signoff run CONFIG --only bench,mutants`` on the new testbench, at each level.

================================================ ============== ==============================
Survivor                                         Answered by    After
================================================ ============== ==============================
Table: drop count of a queued entry (top 25)     ``commit_race`` caught
Line table: second port's row match (top 93)     ``bank_conflict`` caught
Fill buffer: waiting word of a fill slot (lane   ``parked``     caught
102)
Result: held record of a parked line (top 0)     none           survives, changes order only
Page streamer: bit 31 of the page count (top 22) none           survives, no output changes
Line table: one granule bit on arrival (lane 13) none           survives, always overwritten
================================================ ============== ==============================

``commit_race`` now also drops a queued write-back three times on entries above the lowest,
with 3 to 27 lines parked on a slow fill below it, and expects the line's fourth read to be
locked. The mutant affects entry 11 only, which the trial with 10 parked lines reaches.
``bank_conflict`` adds two pages whose lines put words 0, 1 and 3 in one region and word 2 in
another of the same bank, so that a word shares its row with the lane's next line and takes the
bank's second port. The new ``parked`` run parks lines of both kinds on one fill, and then, with
the write channel held, fills a lane's write-back credits and fourteen miss queue entries
before a line whose only lookup misses must still leave.

Three survivors have no test. The result stage's held record only changes which finished parked
line of a lane leaves next, and the specification leaves that order free. Bit 31 of port 0's page
count is set only for a range of 2^32 - 1 pages, and both the design and the mutant then hold a
nonzero count, which is all that reaches the outputs (a separate simulation of the streamer
against its mutated copy showed no output difference). The line table's granule bit is written
again by every attach before a waiting word reads it.

Results::

  rse_top:  PASS bench 16 of 16 items passed; all 28 of 30 caught (3 others proved equivalent),
            control 20 of 20 caught; survivors 0 and 22
  rse_lane: PASS bench 16 of 16 items passed; all 29 of 30 caught, control 20 of 20 caught;
            survivor 13

All 13 runs print BENCH PASS at both levels, in 7.2 s (top) and 12.5 s (lane) of simulation,
under the 40 s that the bench allows. The whole sign-off of the layouts was not run again on
this testbench.
