gate-01: latency and scan shift on the flat routed netlists
===========================================================

We simulated the flat design for the first time: the routed top of run rse_top-14 (65,261
cells) with the routed lane of run rse_lane-11 (36,895 cells) under each of its four lane
instances, 212,841 cells and 36 macros in all. The simulator ran at zero delay in four states,
with every flop starting unknown. The kit's RVT cell models stand for the LVT and SLVT cells
as well, copied under their names into ``build/gate`` at run time, and the project's own models
stand for the SRAM macros and the clock gate.

Latency
-------

``make flat-latency`` runs the bench's latency test unchanged on the netlists. It measures
every lane as the RTL does, with 24 lines and two snoops in each lane::

  lane 0: write-back latency 11 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 1: write-back latency 13 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 2: write-back latency 11 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 3: write-back latency 13 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  latency: PASS, every lane within 15 cycles to write-back and 6 to the snoop response

====== =========== ================= ===================== ============== ==================
Lane   Corner      Write-back, RTL   Write-back, netlists  Snoop, RTL     Snoop, netlists
====== =========== ================= ===================== ============== ==================
0      north-west  11                11                    3              3
1      south-west  13                13                    3              3
2      north-east  11                11                    3              3
3      south-east  13                13                    3              3
====== =========== ================= ===================== ============== ==================

The south lanes take the two cycles of their extra spine stations, as planned. The bench
assigns each line to a lane by the steering's strict alternation, so the split by lane rests on
that rule, and the north and south figures agree with it. The run also passed once from random
flop states and once from all ones, outside the make target.

Scan shift
----------

``make scan-shift`` traces every chain from its ``scan_in`` bit to its ``scan_out`` bit in the
netlists, compares each with the stitching reports of both levels, and then shifts a random
pattern through all 88 chains at once for 1,039 cycles at 10 ns, with ``scan_en`` and
``test_mode`` high.

The first trace stopped on all 64 lane chains::

  trace_chains: scan_in[0]: chain not traced, u_lane0/_00908_ after
  u_lane0/u_miss_queue.g_entry[4].granule[20]$_DFF_P_ reaches no scan flop or scan_out

The top passes each lane's scan output through an AND gate with ``scan_en``, which holds the
pins low in functional mode, and the tracer followed only buffers and inverters. It now also
passes a gate whose other inputs hold their non-controlling value in shift mode, which it finds
by following ``scan_en`` and ``test_mode`` through buffers and inverters. Every chain then
traced and matched its stitching report flop for flop::

  trace_chains: 88 chains, 51052 scan flops, longest 783, all as stitched
  scan_shift: PASS, 88 chains shift as traced

============================== ============== ======== ============== ============= ========
Chains                         Owner          Flops    Polarity       Bits checked  Result
============================== ============== ======== ============== ============= ========
0, 16, 32, 48                  lanes 0 to 3   505      not inverted   535           pass
the other 60 of 0 to 63        lanes 0 to 3   504      not inverted   536           pass
64 to 87                       spine          783      not inverted   257           pass
============================== ============== ======== ============== ============= ========

Each chain's output is the bit that went in exactly its length earlier, with no unknown value.
The 51,052 scan flops are 18,792 in the spine and 8,065 in each lane, and each is on exactly one
chain. A race between clock branches at zero delay would show as a chain shorter than traced,
and none did.

Bad inputs
----------

``make gate-refuses`` runs both checks and then each case once. Every case was refused:

=========================== =================================================================
Case                        Refused because
=========================== =================================================================
gate_latency_bound          bounds of 12 and 2 cycles, one under the measured figures
gate_latency_log            a log without lane 2, with no line or snoop in a lane, or without
                            BENCH PASS
gate_scan_cut               one lane flop's SI pin on a net of its own, which leaves its chain
                            untraced
gate_scan_enable            one spine flop with its scan enable tied low: chain 70 unknown in
                            257 of 257 bits, although it traced
gate_scan_expected          chain 5 expected one flop longer (270 of 535 bits wrong) and chain
                            70 expected inverted (257 of 257 wrong)
gate_scan_stitching         a lane report one flop short, and a limit of 782 flops
=========================== =================================================================

With four simulator threads the latency run takes 16 s and 1.3 GB, the scan shift
10 s and 0.7 GB (5 s of it tracing), and ``make gate-refuses`` about 70 s.

Not checked
-----------

The runs are functional only: no delays, no parasitics and no timing checks beyond the cells'
zero-limit ones. Of the bench's twelve runs only the latency run ran on the netlists, with
one seed. The shift check covers shift alone, with no capture cycle and no test patterns. The
stitching reports come from each level's placement stage, and the routed netlists match them.
