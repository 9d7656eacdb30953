bench-02: RTL repairs after the freeze
======================================

Six defects in the RTL frozen at b93b4f9 were each given a test in the project's own benches
first, written from the specification by an engineer who wrote none of the RTL, and each test
was seen to fail on the frozen RTL. The RTL was then mended, and the tests pass on the RTL of
commit 3913f9d and later, in the sign-off bench of rse_lane-22 (``build/signoff/rse_lane``, all
twelve runs) and in ``make lane-bench``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 32 22

   * - Case
     - Test
     - Frozen RTL
     - Now
   * - Capabilities stored XORed with the null encoding
     - ``cold``, the three decode examples stored
     - ``stored decode example, line 2970fff8f05: tags 0001 and 0 write-backs, expected tags 0000 and 1``
     - pass
   * - Rate after a burst of 12 misses
     - ``workload`` (now ``all_changed``)
     - 0.553 lines per cycle after the dip (199 re-reads, table peak 32)
     - 1.988 (20 re-reads, table peak 30); seven draws 1.982 at least
   * - A lookup after a failed fill
     - ``errors``; ``lane-bench`` ``refill``
     - six lines whose beats came 2 to 13 cycles after the failed fill not swept; ``entry 5 released with an error``
     - pass
   * - Locked read, every tracker busy
     - ``snoop_tracker``
     - 229 cycles, bound 178
     - 168, bound 178
   * - Locked read, cold cache
     - ``snoop_tracker``
     - 552 cycles, bound 234
     - 158, bound 234
   * - Locked read, all lines changed, B at 250 cycles
     - ``snoop_tracker``
     - 672 cycles, bound 464
     - 249 at most, bound 464
   * - Lane alone at four decoders
     - ``lane-bench`` ``rate``
     - fails (six slots, 0.675 lines per cycle with six credits)
     - 1.000 (0.500 at two)
   * - The lane's two assertions
     - ``lane-bench`` ``unrequested_fill``, ``slot_overrun``
     - ``the run passed, fill_beat_requested never fired`` (and the same for ``line_slot_free``)
     - fail on their labels, as they must

What changed, in short:

- The lane undoes the in-memory XOR with the null capability's encoding before it decodes a
  capability, so a conforming processor's stored words decode to their bases.
- A fill buffer slot whose beat failed no longer takes new misses, so they fill again.
- A lane sizes its line slots, write-back credits and bank ports from ``DECODERS``, and the top
  its credit counts from the same shared constant.
- The two assertions are back, disabled until the lane's registered reset has been seen.
- Locked read: read tracker 7 of each port serves only the locked read; the lock holds a line
  credit of its port before ``snp_ready`` falls; the lane learns the locked line from a new pin,
  ``in_locked``, and gives it the next free fill slots, the first re-decode and the next
  write-back credit; other write-back credits go in rotation.
- A miss that finds no fill slot is bounced back to the decoders instead of holding its bank,
  so hits keep passing and the locked line's lookups reach the fill path at once.
- Re-reads: a page tracker reads its own discarded lines again on its own ID, up to four at a
  time, and the line takes its table entry when the beat arrives; lines dropped by snoops still
  go through the table, whose single-line trackers queue up to four reads on one ID. Each port
  has four page trackers.

The sustained workload reads 1.984 lines per cycle (1.982 before), and the all-changed run 0.754
(0.266 before), in the whole sign-offs of rse_lane-22 and rse_top-44 at commits 4f8bedd and
3b7e3b7, where the burst case and the seven draws run in the ``all_changed`` run. Two earlier attempts at the burst case are recorded in the commit history: a
conversion hold in the read steering (1.418, and it broke the ``snoop_tracker`` lock case) and
queued single-line re-reads alone (1.668).

Not covered: a review of the changes by reading found four cases (T1 to T4 in the review table)
in which the locked read's stall exceeds a row of its table, or a bounced line has no order; no
test covers them, and T1 exceeds the stated bound by up to 22 cycles. The lane's mutant check
left two survivors in the new locked-line logic (``rse_result.sv`` line 140 and ``rse_lane.sv``
line 523). Case b of the locked read was swept over the locked line's position before the
credit hold was added (7 of 30 placements over the bound); that sweep was not run again.
