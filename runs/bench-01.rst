bench-01: tests for the surviving mutants
=========================================

The whole sign-off of rse_top-28 and rse_lane-18 passed the mutant check at its bars, but listed
four survivors at the top and two in the lane. Each was read against the RTL to find the
behaviour that it breaks, and the testbench got a test for it where the ports can show it. The
runs below are ``signoff run CONFIG --only bench,mutants`` on the new testbench, at each level.

================================================= ================= ============================
Survivor                                          Answered by       After
================================================= ================= ============================
Table: drop count of a queued entry (top 25)      ``commit_race``   caught
Line table: second port's row match (top 93)      ``bank_conflict`` caught
Fill buffer: waiting word of a fill slot (lane    ``bank_conflict`` caught
102)
Result: held record of a parked line (top 0)      none              survives, changes order only
Page streamer: bit 31 of the page count (top 22)  none              survives, no output changes
Line table: one granule bit on arrival (lane 13)  none              survives, always overwritten
================================================= ================= ============================

``commit_race`` now also drops a queued write-back three times on entries above the lowest,
with 3 to 27 lines parked on a slow fill below it, and expects the line's fourth read to be
locked. The mutant affects entry 11 only, which the trial with 10 parked lines reaches.
``bank_conflict`` adds two pages whose lines put words 0, 1 and 3 in one region and word 2 in
another of the same bank, so that a word shares its row with the lane's next line and takes the
bank's second port. Ahead of its bank cases, ``bank_conflict`` now also parks lines of both
kinds on one fill, and then, with the write channel held, fills a lane's write-back credits and
fourteen miss queue entries before a line whose only lookup misses must still leave. These
parked-line cases were first written as a thirteenth run, which passed, but CI then failed
sign-off's design check, which allows twelve runs (``bench/runs: 13 runs (at most 12)``), so they
were moved to the start of ``bank_conflict``, where they run from reset as before.

Three survivors have no test. The result stage's held record only changes which finished parked
line of a lane leaves next, and the specification leaves that order free. Bit 31 of port 0's page
count is set only for a range of 2^32 - 1 pages, and both the design and the mutant then hold a
nonzero count, which is all that reaches the outputs (a separate simulation of the streamer
against its mutated copy showed no output difference). The line table's granule bit is written
again by every attach before a waiting word reads it.

Results of ``signoff run CONFIG --only design,bench,mutants`` with the cases in their final
places::

  rse_top:  PASS design 14 of 14; PASS bench 15 of 15; mutants all 28 of 30 caught (3 others
            proved equivalent), control 20 of 20 caught; survivors 0 and 22
  rse_lane: PASS design 14 of 14; PASS bench 15 of 15; mutants all 29 of 30 caught (1 set aside),
            control 20 of 20 caught; survivor 13

The parked-line cases run first and the caches are flushed before the bank cases, since the two
use different bitmaps. Without that flush the bank cases' first sweep met stale bitmap lines and
failed (``write-back of 168f0004000 with tags 1010, reference 1111``), as the specification
expects when the bitmap changes without a flush. All twelve runs print BENCH PASS at both
levels within the bench's time limit. The whole sign-off of the layouts was not run again on
this testbench.
