rse_top-26: inputs repaired as flat timing counts them
======================================================

Flat timing counts the port budgets from the mean clock arrival of all registers, and the
lanes' registers, two thirds of them, are clocked 35 to 38 ps after the spine's at the slow
corner (flat-10). An input path therefore has less time flat than in the top's own timing,
where the flow's constraints allow 20 ps for it. On rse_top-25 the flow's worst path was
``f1_awready`` into port 1's write data gate at -5.0 ps, and flat timing read it at -13.0 ps.
The route stage (commits 5170afb and 26f190c) now repairs once more on the extracted wires,
by sizing and threshold swaps only, with the main clock's inputs timed another 20 ps late, and
then sets them back before the clock delays of rse_top-25.

=================================== ============== ==============
Figure                              rse_top-25     rse_top-26
=================================== ============== ==============
Setup, SS (flow, routed)            -5.0 ps        +6.1 ps
Hold, FF (flow, routed)             +3.3 ps        +8.6 ps
Registers given a later clock       8              0
Flat setup, func, SS                -13.0 ps       -3.6 ps
Flat hold, FF                       +3.2 ps        +8.0 ps
Cells (flow)                        73,264         73,256
=================================== ============== ==============

The repair with the inputs 40 ps late took the worst setup slack in that view from -31.2 ps
to -1.7 ps in one kept round (its log lines are in the tools folder's notes).

With the inputs set back, no register was short of the clock-delay target of 15 ps. The layout
was routed in a second checkout, and its GDS was written again in the main build folder.

Flat timing (flat-10) still misses at the slow corner, by 3.6 ps on ``f0_arready`` into a copy
of port 0's fill arbiter payload gate and by 0.9 ps on ``f0_wready`` into port 0's ``wvalid``
register, whose path carries three buffers of the routed hold repair. Every other mode and
corner passes, with hold at +8.0 ps at the fast corner. gate-08 gave the latency and shift results
of gate-06 again.

The project's spread-current drop check failed on this layout::

  drop VDD FAIL: 3.02% (21.1 mV) at drop_load_1515 (210.6920, 349.3710), limit 1.7%
  drop VSS FAIL: 3.09% (21.7 mV) at drop_load_63 (105.6400, 349.3710), limit 1.7%

Both worst points lie on the north lanes' straps next to the spine in the port band, where
rse_top-22's change left no via stacks, and the lanes' current there ran 40 um along the M5
straps. The check had read 1.60% on rse_top-19, before the band. The next run keeps a stack on
every fourth row there, and only on the straps within 5.4 um of the spine.

The whole sign-off with --record passed slack (36 of 36 items), LVS on the GDS written again
in the main build folder, routing and power, and read the drop with each lane's current at one
node, as before, under the ``tool:`` row of the pending list::

  fail drop/VDD: 2.8136 % (at most 1.7), 19.7 mV at u_lane2 (250.952, 279.576)
  fail drop/VSS: 2.2524 % (at most 1.7), 15.8 mV at u_lane1 (53.072, 90.648)

The run ended (``rse_top-26.signoff.txt``)::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup at +12.1 ps and hold at +8.0 ps at the fast corner, DRC and LVS passing.
