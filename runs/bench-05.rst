bench-05: the locked read's stall bound behind busy fill slots
==============================================================

No RTL changed. The RTL is that of commit c922d39 (rse_lane-23, rse_top-48). The bound of the
locked read's stall in the integration notes gained the term ``K``, and the bench holds every
stall to it. Figures are from ``make top-bench-lock-slots`` (seed 1) unless stated.

Cause
-----

A locked line whose lookups miss while all four fill slots of its lane are busy needs a slot to
free, and a slot frees only once every capability waiting on it has been answered, one a cycle.
The stall table had no row for those answers. At three and four decoders the run's fixed cases
went past the bound, and once the drawn rounds also drew the fabric's serve order, the read
latencies and an earlier start of the joining lines, a round at two decoders went past it too.

A probe of the fill buffer of lane 1 in the first fixed case at four decoders shows where the
time goes, counted from the cycle ``snp_ready`` fell:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - event
     - cycle
   * - locked beat in the lane, its lookups miss, free slots kept for it
     - 15 to 16
   * - the four busy fills' beats (22 or 23 lines waiting on each)
     - 138 to 144
   * - busy slots free as their 89 capabilities are answered, and the locked line's fills go out
     - 177, 197, 223, 250
   * - the locked line's fills return
     - 384, 404, 430, 457
   * - ``snp_ready`` rises
     - 466

Each busy slot of 22 or 23 waiting capabilities took 23 to 27 cycles, so a change of slot costs
about four cycles.

Fix
---

``K`` counts every capability of the lane's other lines, 4 x (3 ``DECODERS`` + 15), plus 66
cycles for the answer engine's changes of slot, the locked line's own answers, misses that join
while its bounced misses come back and two fill round trips behind the port's other lane, plus
one cycle of decode at three and four decoders. This is 150, 163 and 175 cycles at two, three
and four decoders. The derivation is in the integration notes, "Locked reads". The bench takes
``K`` from the same parts, and the run gained 50 drawn rounds at each size, which draw the fill
latency, the serve order, the read, re-read and B latencies, where the joining lines start and
how many pages the sweep has. CI now runs it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``DECODERS``
     - without ``K``: locks past the bound, largest excess
     - with ``K``: longest stall (its bound)
     - with ``K``: least room under the bound
   * - 2
     - 2 of 57, 5 cycles (655 against 650, any order)
     - 655 (800)
     - 145
   * - 3
     - 3 of 57, 8 cycles (607 against 599)
     - 677 (837)
     - 155
   * - 4
     - 6 of 57, 8 cycles (148 against 140)
     - 560 (790)
     - 167

The run without ``K`` is the bad-input case of the bench's check: ``K`` was set to 0 in a copy
that was not kept, and each size failed. The seven fixed cases read the same stalls as before the
bench change (457, 462 and 467 cycles at their longest at two, three and four decoders). The
twelve sign-off runs at two decoders and ``make top-bench-decoders`` pass with ``K``.

Not checked
-----------

``K`` comes from reading the RTL, and its parts are upper bounds taken one at a time. The runs
stay at least 145 cycles under it, so it is loose, and no run shows that each part is reached. No
drawn round holds AR, AW or W off, fills the pending-write list while the fill slots are busy, or
puts more than one of a line's capabilities on one busy slot.
