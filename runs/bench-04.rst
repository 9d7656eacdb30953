bench-04: the lane rate at four decoders, review row T2 and surviving mutants
============================================================================

No RTL changed in this round. The RTL is that of commit c922d39 (rse_lane-23, rse_top-48), and
the RTL before the second round of repairs is that of commit c36aab9. Figures are from simulator
runs with seed 1 unless stated.

Lane rate at four decoders
--------------------------

The rate of 0.733 lines per cycle reported for a lane at four decoders, with each line's four
capabilities in one random region of a warm 1 MiB window, comes back only when each capability
draws its own region. With one region per line the lane reads 1.000 on both RTL versions, for
every capability encoding, credit timing and ``DECODERS`` setting tried. With a region per
capability, c36aab9 reads 0.733 to 0.740 with 11.26 of its 12 lines held and a line staying
15.2 to 15.4 cycles, which are the three figures of the report. The four-fixed-region figure of
0.97 and the 7-cycle lone line were not reproduced (1.000 and 6 cycles from the edge that samples
``in_valid`` to the one that samples ``out_valid``).

The new lane bench case ``rate_scatter`` is that load, held to 0.98 x ``DECODERS``/4:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - RTL
     - two decoders
     - three
     - four
   * - c36aab9
     - 0.498
     - 0.697 (fails)
     - 0.736 (fails)
   * - c922d39
     - 0.498
     - 0.739
     - 0.826 (fails)

At one line per cycle, four scattered lookups a cycle ask about one read a cycle of every
bank, and a bank has one single-port macro, so no queue depth brings the rate to 1.000. The
case is a listed miss at four decoders (``LANE_BENCH_MISSES`` in ``tests/lane.mk``), and the
specification now states the condition under which a lane takes a line every 4/``DECODERS``
cycles. The planned two decoders keep the rate under both loads. Seeds 2 to 5 gave 0.738 to
0.741 at three decoders (limit 0.735) and 0.818 to 0.841 at four.

Review row T2
-------------

A directed case with every line changed, every lookup hitting and B after 150 cycles was run
against c36aab9 at three and four decoders with the lock placed at many points of the grant
bursts. The locked line was at most the 15th grant after its beat (longest stall 196 cycles
against a bound of 244), and on c922d39 the 6th to 8th. A port hands its lines to its two lanes
in turn, so the write-back queue's order alternates between them, and only one to three of the
other lane's lines come in ahead of the locked line. The 19th grant of the review row would need
all six of the other lane's lines queued ahead of all six of the locked lane's, which only
misses in one lane bring about, and those add ``Lf`` to the bound. No case was added, so the
mend of the write-back queue still has no test that fails without it.

The bench's locked-read monitor takes ``Lb`` from the configured B latency and its jitter, not
from the B latency seen at the pins, so a case that holds B responses back by hand would be held
to the wrong bound.

The locked read behind busy fill slots
--------------------------------------

A probe of the locked-read bound as a whole found a case that goes past it. The last port 0
page of a sweep holds changed lines whose lookups miss in four regions of four banks, so each
lane opens all four fill slots for them and every later line joins all four, 15 lines on a slot
at two decoders and about 20 at four, as many as the table lets in. The locked line's store
points into four more cold regions, so it needs all four slots again. With ``Lr`` 5, B after 1
cycle and fills after 200 or 40 cycles, seven placements of the joining lines give:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Decoders
     - Fills after 200, worst / bound
     - Fills after 40, worst / bound
   * - 2
     - 457 / 460
     - 121 / 140
   * - 3
     - 462 / 460
     - 136 / 140
   * - 4
     - 467 / 460
     - 148 / 140

At four decoders with fills after 200 cycles the four slots' beats come 131 cycles after the
locked line arrives, and answering the 82 capabilities that wait on them takes about 97 cycles,
since the fourth slot frees only after all of them. The row "a fill slot frees, then the line's
own fill" takes 445 cycles against 2(Lf + 6) = 412. The other rows used 17 of their 43 cycles.
The stall does not grow with ``Lr`` (467 cycles at ``Lr`` 5 and at 10), so a short read latency
leaves the least room. The case is the run ``lock_slots`` (``make top-bench-lock-slots``),
outside CI and sign-off, and it fails at three and four decoders. The RTL was not changed. The
mend needs fill IDs that free when their beat arrives, with the beats kept apart from the IDs,
and the locked line answered straight from its own beats. The case did not fill the
pending-write list or use the rows for fills ahead of the AR and lines ahead in the lane's
slots, so a case that also uses them may go past the bound at two decoders.

Surviving mutants
-----------------

Sign-off mutates the flattened netlist, so a mutant of a line inside a loop changes one of its
unrolled copies only. Top mutant 14 inverts the compare of ``retry_open`` for line slot 0 of lane
2 alone. A hand-made copy that inverted the source line changed all six slots and failed, which
is why the earlier case seemed to kill it. Two cases were added to the ``lock_bounds`` part of
the top bench:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Mutant
     - Failure on the mutated copy (both simulators)
   * - Locked line alone in its lane, its misses bouncing while four fills are held for 300
       cycles
     - top 14 (slot 0 of lane 2 never retried)
     - sweep not done after 6000 cycles; the real RTL stalls ``snp_ready`` 524 cycles against
       a bound of 714
   * - Locked changed line waiting for a write-back credit beside cold lines, B after 250
       cycles
     - lane 92 (the locked slot's change bit read from the wrong slot)
     - a write-back carries data that memory does not hold, then the sweep does not finish

Still surviving, with what each changes:

- Lane 27 sends a changed locked line in slot 1 one cycle later through its registered path. A
  south lane's write-back then takes 14 cycles against 15, and the stall bound has room.
- Lane 97 lets another line take a freed fill slot while the locked line still has a word to look
  up. Stalls grew (423 against 392 cycles in one probe, bound 485) but none crossed the bound.
- Lane 14 changes which filled slot is answered first while the locked line holds slots back,
  delaying the first free slot by at most the answers of about seven lines.
- Top 1 changes the order in which parked lines leave, which the specification leaves free.

In sign-off's own runs, the third whole run of rse_lane-23 at commit 745a63c kills lane mutant 92
and leaves 14, 27, 90 and 97. The second whole run of rse_top-48 at commit 5a3cf2c kills top
mutant 14 and leaves 1 and 22.
