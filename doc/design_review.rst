Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and the changes that followed were reviewed the same way (S1 to S5). The
later changes to the lane's miss path, the locked read, the re-reads and the
sizes by decoder count were reviewed once more, by reading the specification,
the interface and the integration notes only (T1 to T4). Each row gives a case
that failed, its severity, what changed, and the bench run or flow run that
covers it. The bench runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two input slots, a south lane's credit takes about 7 cycles to
       come back, so each lane takes 0.29 lines per cycle and the engine
       reaches only 1.0 to 1.4.
     - high
     - Three line slots per decoder in each lane (six at two decoders),
       holding each line until its result, and the same rule for write-back
       credits.
     - ``workload``
   * - R2
     - After a flush, parked lines fill the table, ``RREADY`` falls, and the
       fills that would free entries wait behind a sweep beat that AXI keeps
       at the head of R.
     - high
     - ``RREADY`` and ``BREADY`` never fall outside reset. A sweep beat with
       no entry or credit is discarded and re-read, and fills land in fill
       buffer slots reserved at the request.
     - ``cold``, protocol cycle model
   * - R3
     - With ``AWREADY`` low, a snoop drops a write-back that already sits in
       the output register, but ``AWVALID`` cannot fall, so the old data lands
       after the store.
     - high
     - The commit is the grant of the output register. Snoops compared in or
       after the grant cycle answer ``snp_rsp_wb``, earlier ones drop the
       line.
     - ``commit_race``, protocol models
   * - R4
     - A store's snoop arrives while the line's beat is still at the pins or
       in the mesh stop, finds no entry, and the swept old data later
       overwrites the store.
     - high
     - A read tracker per sweep read, compared with every snoop. A marked
       line's beat is discarded and re-read.
     - ``snoop_tracker``, protocol message model
   * - R5
     - A page of pointers into one 4 KiB region sends every lookup to one bank
       and set, and the single-port macro caps the engine at one line per
       cycle.
     - high
     - A bank serves every lookup to its current row from one read and reads
       again only for another set or after a write.
     - ``workload``, ``bank_conflict``
   * - R6
     - A fill returning SLVERR has no path into the lane, which then writes
       garbage into its bank or hangs its parked lines. B errors pass as
       success.
     - high
     - ``in_error`` into the lane and ``out_error`` back, error releases
       without write-back, counters, first addresses, status bits and
       ``irq``.
     - ``errors``
   * - R7
     - ``rst_n`` alone leaves orphan beats and committed writes in the fabric,
       and ``lite_rst_n`` alone clears the range that drives a running sweep.
     - high
     - ``rst_n`` also resets the fabric and snoop links, and the home drains
       engine writes before the next snoop. The configuration is copied into
       the main domain at START.
     - ``reset_main``, ``reset_lite``
   * - R8
     - A line stored to every 10 cycles has its write-back dropped on every
       pass, since each pass holds it for at least 11 cycles, so the sweep
       never ends.
     - high
     - Only a dropped write-back causes a re-read, and after three drops the
       next read is locked.
     - ``hot_line``
   * - R9
     - An unchanged line holds its entry about 11 cycles, and a changed one
       adds the B latency, so 30% changed lines with a 20-cycle B latency cap
       the rate near 1.86.
     - medium
     - The occupancy budget in the specification, and committed writes leave
       the table for the pending-write lists.
     - ``workload``, ``all_changed``
   * - R10
     - Hold buffers on a lane's 1,464 macro inputs and scan hold repair add
       about 8,400 cells, taking a lane to about 28,400 as placed.
     - medium
     - An early clock branch for the macros (see S5), and cell counts taken
       as placed.
     - first routed lane's run record
   * - R11
     - With 155 um lanes the channel came out at 21 um. The north edge needs
       about 2,450 pins against about 1,930 reachable, and the spine's tracks
       were not counted.
     - medium
     - The die follows from the lanes, a 10 um channel and 2 um gaps. The pin
       plan uses M3, M5 and free M7 tracks, and the bus plan counts spine
       tracks.
     - floorplan check script and first top global route
   * - S1
     - A snoop finds nothing, the engine then issues a re-read of that line,
       and the read reaches the home ahead of the store and sweeps the old
       data.
     - high
     - Directory property 3: a read that reaches the home after a snoop of
       its line was accepted waits for that snoop's store.
     - ``snoop_tracker``
   * - S2
     - The home has already performed the engine's write, but its B has not
       yet reached the engine, so a snoop in that window answers
       ``snp_rsp_wb`` and the home waits for a write that will never come
       again.
     - high
     - The ``snp_done`` message for every committed write-back, which the home
       waits for before it performs the store.
     - ``hot_line``
   * - S3
     - The locked read holds ``snp_ready`` low while the home holds the
       engine's read behind a store whose snoop cannot be accepted, and
       neither moves.
     - high
     - Directory property 4: a store whose snoop has not been accepted never
       blocks an engine read, fill or write.
     - ``hot_line``
   * - S4
     - A line stored to often has its beats discarded in the tracker on every
       pass, which never counted as drops, and a lock starting at the R
       handshake comes too late to protect the read.
     - high
     - Tracker discards count as drops, and the locked read lowers
       ``snp_ready`` and drains the snoop pipeline before its AR.
     - ``snoop_tracker``, ``hot_line``
   * - S5
     - A late macro clock raises the hold requirement at the macro inputs
       to about 60 + 50 + 8 = 118 ps instead of removing it.
     - medium
     - The macros' clock branch is planned about 60 ps early, which costs
       60 ps of setup on paths into the macros and gives 60 ps to paths out
       of them.
     - first routed lane's hold report
   * - T1
     - The locked line misses in four cold bitmap lines while its lane's four
       fill slots are busy, and other lines join the locked line's last fill.
       The 21 unchanged lines that this fill resolves leave the lane first,
       because unchanged lines leave ahead of changed ones, so the locked
       line reaches its result register 11 to 22 cycles later than the rows
       of the locked read's stall allow (about 255 to 266 cycles against 244
       at read, fill and B latencies of 40, 60 and 30).
     - medium
     - The locked line is answered first from a fill and takes the result
       port as soon as it is resolved. While it has lookups to resolve, the
       fills that it does not wait on are answered fewest waiting lines
       first, other lines do not wait to join an open slot, and its misses
       wait for a slot that holds its beat instead of bouncing. ``Lf`` in the
       bound is the fill latency at the pins. A busy slot still frees only
       once all of its waiting capabilities are answered, one a cycle, so the
       bound gains the term ``K`` for those answers, derived from every
       capability of the lane's other lines with the answer engine's changes
       of slot (150, 163 and 175 cycles at two, three and four decoders).
       Without it, 15 to 23 lines on each busy slot took the stall to 467
       cycles against 460 at four decoders, and interleaved beats took it to
       655 against 650 at two.
     - ``lane-bench`` ``locked_fill`` (22 to 28 lines on one held fill: the
       locked line left after 5 to 11 others before the fix, first now);
       ``snoop_tracker`` and ``make top-bench-decoders`` (five placements of
       the joining lines, within the bound before and after the fix once
       ``Lf`` is read at the pins); ``make top-bench-lock-slots`` in CI
       (seven fixed cases and 50 drawn rounds at each of two to four
       decoders, at least 145 cycles under the bound), which fails at every
       size with ``K`` left out
   * - T2
     - At four decoders, with every line changed and the pending-write list
       full, the locked line finds no write-back credit and becomes its
       port's 19th grant, past the 16 pending-write slots, so it waits for a
       second B response. The stall is then about Lr + 2Lb - 3, above the
       bound when Lb > 2Lf + 57.
     - low
     - The locked line leaves the write-back queue's arrival order and waits
       in a register of its own, which is granted right after the line in the
       request register. Fewer than 16 grants then go ahead of it at every
       allowed ``DECODERS``, so a full list costs it one B response.
     - ``snoop_tracker`` (every line changed, fill after 20 cycles, B after
       150) and ``make top-bench-decoders`` at three and four decoders. The
       bench did not reach the second B on the RTL before the fix either
       (closest 279 cycles against 284 at four decoders), so the excess was
       shown by reading only. A directed case with every lookup hitting and
       B after 150 cycles did not reach it on that RTL either. Lines are
       handed to a port's two lanes in turn, so the write-back queue's order
       alternates between them, and the locked line was at most the port's
       16th grant after its beat (15 seen, longest stall 196 cycles against
       244 at four decoders). The 19th grant needs all six lines of the
       other lane queued ahead of all six of its own, which only misses in
       one lane bring about, and those add ``Lf`` to the bound.
   * - T3
     - A bounced line can lose every freed fill slot to newer lines, because
       only the locked line has an order for re-decodes and freed slots.
     - low
     - None. Every line still finishes, since open fill slots always close,
       and no bound is stated for lines other than the locked line.
     - none
   * - T4
     - Five lines ahead of the locked line, each with four hits in four sets
       of one bank, take about 18 cycles to decode against the row's 10, and
       the locked line with the same pattern takes 14 cycles to its commit
       grant against 12. The total holds only because these cases leave
       other rows unused.
     - low
     - None yet. The rows should state the cost of bank row conflicts, or the
       locked line's first decode should go ahead of the lines in its slots.
     - none
