bench-03: RTL repairs, round two
================================

Three defects in the RTL of commit c36aab9 were each given a test in the project's own benches
first, written from the specification by engineers who wrote none of the RTL, and each test was
run on that RTL before the mend. The RTL was then mended. Figures below are from simulator runs
of the top bench (seed 1) and ``make lane-bench`` on the RTL of c36aab9 and of commit 861fb33
or later, whose RTL is that of rse_lane-23 and rse_top-45.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Case
     - Test
     - RTL of c36aab9
     - Now
   * - ``snp_done`` order, 128 pages, every line changed, B after 2 cycles, a store held on
       every other line
     - ``commit_race``, the ``snp_done`` monitor (port order and the stated bound)
     - fails: longest 8,166 cycles after B, 8,153 messages out of order, 8 stores held past
       2,000 cycles
     - pass: 8,192 messages, longest 30 cycles after B, none out of order
   * - Lane at three decoders, each line in one random cached region
     - ``lane-bench`` ``rate_spread``
     - fails: 0.730 lines per cycle against 0.735
     - 0.747 (0.500 at two, 1.000 at four)
   * - Lane at four decoders, same load
     - ``lane-bench`` ``rate_spread``
     - 1.000 (the 0.733 reported for this load was not reproduced here)
     - 1.000
   * - Locked line among 21 to 27 lines waiting on one held fill (review row T1, lane level)
     - ``lane-bench`` ``locked_fill``
     - fails at 2, 3 and 4 decoders: 5, 8 and 11 lines leave first, the locked line 30, 42 and
       54 cycles after the beat
     - pass: the locked line first, 10 cycles after the beat
   * - Locked read with four cold misses joined by unchanged lines (review row T1, top level)
     - ``snoop_tracker``, ``make top-bench-decoders``, five placements
     - within the bound with ``Lf`` read at the pins (closest 282 against 290)
     - within the bound (closest 240 against 268 at three decoders)
   * - Locked line behind a full pending-write list at four decoders (review row T2)
     - ``snoop_tracker`` at 2, ``make top-bench-decoders`` at 3 and 4
     - within the bound (154 against 284 at four decoders)
     - within the bound

What changed, in short:

- Each port's pending-write list keeps the slots whose B has arrived in a ring, in B order, and
  sends their ``snp_done`` messages from it. The ports still take turns, so a message leaves at
  most 34 cycles after its B at the pins. The lowest waiting slot had gone first, so with B
  responses every other cycle a port's lowest slots were freed and answered again and again
  while its higher slots waited for the rest of the sweep.
- From three decoders on, a bank queue holds ``DECODERS`` + 4 lookups, so a whole line's lookups
  to one bank fit above the stall mark. At two decoders the queue stays at four, which gives the
  same rates (0.500 in both rate cases). A deeper queue there had cost 368 flops and about 2,200
  cells a lane, 30 ps of placement slack and 739 tracks of global-route overflow.
- The locked line's capabilities are answered first from a returning fill, and it takes the
  result port ahead of the other lines that the fill resolves. While it has lookups to resolve,
  fills it does not wait on are answered fewest waiting lines first, other lines' misses do not
  wait to join an open slot, and its own misses wait for a slot that holds its beat instead of
  bouncing.
- In the write-back queue the locked line waits in a register of its own, granted right after
  the line in the request register, so a full pending-write list costs it one B response.

The sustained workload reads 1.984 lines per cycle and the all-changed run 0.754, as before.

Not shown or open:

- The lane rate of 0.733 at four decoders with random regions was not reproduced: the lane
  bench reads 1.000 on the RTL of c36aab9 with seeds 1 to 3, a 1 MiB heap window, a random
  warm-up order and a random bitmap. The loss was found at three decoders instead.
- The top-level T1 and T2 cases stay within the stated bound on the RTL before the mends too.
  The bench's T1 case first failed against the configured fill latency, but its fabric returned
  fills up to 62 cycles later than that, and the integration notes now take ``Lf`` at the pins,
  as ``Lr`` already was. T2's second B wait was not reached in the bench (closest 279 against
  284 at four decoders, on the RTL before the mend), so its mend rests on reading the queue's
  order.
- When all four of the locked line's fills return together, the last is answered about 15
  cycles after its beat, against the 6 cycles of its row in the stall table. The other rows
  absorbed it in every case run.
- The protocol models were not run again (the model checker is not installed on this machine).
