gate-02: latency and scan shift on the release netlists
=======================================================

``make flat-latency`` and ``make scan-shift`` ran as in gate-01, on the routed top of run
rse_top-16 (65,666 cells) with the lane of rse_lane-12 under each lane instance. Both pass with
the same figures as before::

  lane 0: write-back latency 11 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 1: write-back latency 13 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 2: write-back latency 11 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 3: write-back latency 13 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  latency: PASS, every lane within 15 cycles to write-back and 6 to the snoop response
  trace_chains: 88 chains, 51052 scan flops, longest 783, all as stitched
  scan_shift: PASS, 88 chains shift as traced

Both runs are at zero delay. Only the bench's latency test ran on the netlists, with one seed.
The bad-input cases (``make gate-refuses``) were run on the gate-01 netlists and not again here.
