Integration notes
=================

The engine sits between the mesh stop on its north side and the coherence
directory beyond its west neighbour. It reads and writes memory as an AXI4
master of the home agents, and it learns of stores only through the snoops
that the directory sends. Its correctness rests on four properties of the
directory and the home, and on a few rules for reset, clocks and IDs, which
this page states for the chip's integrators. The views that are handed over,
and how ``make handoff`` rebuilds them, are listed under Hand-off views below.


Directory contract
------------------

The directory and the home must guarantee all four of these.

1. Every store is snooped before the home performs it, and the store is held
   until the engine's response to that snoop has arrived.
2. On a response with ``snp_rsp_wb``, the home orders the engine's write to
   that line ahead of the store. It holds the store until the ``snp_done``
   message for that line, which can arrive in the same cycle as the response
   or later. The directory takes a response before a ``snp_done`` of the same
   cycle, so a message that arrives together with the response releases the
   store.
3. An engine read that reaches the home after a snoop of the same line was
   accepted is served only after that snoop's store has been performed.
4. A store whose snoop has not yet been accepted never blocks an engine read,
   fill or write, including one to the same line.

Each property closes a case in which a store would otherwise be lost or the
engine would wait forever. Without (1) the engine cannot see the store at all.
Without (2) a committed write-back, which AXI no longer lets the engine
recall, could land after the store and overwrite it. ``snp_done`` is needed
because the write may already have been performed when the response leaves,
and the home then has no other event on which to release the store. Without
(3) a re-read issued just after a snoop that found nothing could overtake the
store in the home and sweep the old data. Without (4) the locked read below
would deadlock against a store that waits for ``snp_ready``.
:doc:`design_review` lists the failing cases, and the protocol models check
each property by removing it.

``snp_done`` is sent for every committed write-back, including those that no
snoop hit, so the directory must accept and ignore a message for a line that
it holds no store for. The protocol models assume that the directory has at
most one store per line outstanding.

The engine does not re-read a line that it found unchanged, even when a store
hit it in the meantime. It relies on the processor never storing a
capability into freed heap while a sweep runs.


Outline and pins
----------------

The engine is a rectangle with all of its pins on three edges. The outline
below comes from the frozen netlist at 52% utilization (run record
rtl-freeze), and the layout is being rebuilt on it. The current layouts,
rse_lane-12 and rse_top-17, still stand on the earlier outline of 312.876 x
375.570 um, and the pin counts and positions in the second table come from
rse_top-17. The pin script places them by the same rules on the new outline,
so the count per edge stays, while the positions and the split between layers
can shift with the narrower lanes.

.. list-table:: Outline
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - die
     - 308.216 x 370.200 um (114,102 um2), tall side north to south
   * - lanes
     - 108.108 x 179.280 um, one at each corner, 1.0 um from the die edges
   * - spine between the west and east lanes
     - 90 um
   * - channel between the north and south lane of a side
     - 9.64 um
   * - routing layers of the top
     - M1 to M7, with every third M7 track left to the chip
   * - routing layers of the lanes
     - M1 to M5
   * - power mesh of the top
     - M8 and M9
   * - macros
     - 36, all inside the lanes

.. list-table:: Pins by edge and layer (rse_top-17, die 312.876 x 375.570 um)
   :header-rows: 1
   :widths: 10 30 24 6 6 6 6 6 6

   * - edge
     - signals
     - span along the edge
     - M3
     - M4
     - M5
     - M6
     - M7
     - pins
   * - north
     - ``f0_``
     - x = 0.1 to 152.4 um
     - 259
     -
     - 259
     -
     - 649
     - 1,167
   * - north
     - ``lite_``, ``lite_clken``, ``lite_rst_n``
     - x = 152.5 to 160.4 um
     - 54
     -
     - 54
     -
     -
     - 108
   * - north
     - ``f1_``
     - x = 160.5 to 312.8 um
     - 259
     -
     - 259
     -
     - 649
     - 1,167
   * - west
     - ``snp_``
     - y = 183.0 to 192.5 um, at the channel between lanes 0 and 1
     -
     - 45
     -
     - 45
     -
     - 90
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``irq``
     - x = 150.5 to 162.4 um
     - 2
     -
     - 3
     -
     -
     - 5
   * - south
     - ``scan_in``, ``scan_out``
     - x = 111.5 to 201.4 um
     - 88
     -
     - 88
     -
     -
     - 176
   * - all
     -
     -
     - 662
     - 45
     - 663
     - 45
     - 1,298
     - 2,713

The east edge has no pin. Each fabric port takes M7 over its north lane,
where the top can reach the edge only on M7, and over the outer part of the
spine, and M3 and M5 over the inner part of the spine (x = 111.5 to 152.4 um
for ``f0_``).


Reserved M7 tracks
------------------

The chip keeps every third M7 track across the whole outline for its own
routes. On the engine these are the vertical tracks at x = 0.016 + 0.192 j um
from the west die edge (the platform's M7 pitch of 0.064 um, first track of
each group of three), so the engine must be placed on the chip's M7 grid in
that phase. The top's floorplan script (``flow/top/tracks.tcl``) rebuilds the
M7 track grid from the two free tracks of each group, so the router and the
pin placer never see a reserved track. The power via stacks through M7 must
keep clear of them too, which the check below covers.

``scripts/check_m7_tracks.py`` reads a DEF and fails on any wire, special
wire, via or pin of the top within spacing of a reserved track. On the final
DEF of rse_top-17 it found 1,630 reserved tracks across the die and passed
over 1,298 pin shapes, 141,150 wire shapes and 234,558 special shapes. The
lanes route no higher than M5, so they never reach M7.


Power and bumps
---------------

The supply enters only at VDD and VSS bumps. Each rail has its own 50 um grid
of sites, which ``flow/top/bump_sites.tcl`` writes to
``signoff/rse_top.bumps.toml`` from the placed top. The first VDD site stands
6.4 um from the west edge and 12.5 um from the south edge, and the VSS grid is
offset by 25 um both ways. A bump lands on a 16 um pad, whose via array
reaches every M9 strap of its rail under the pad. The drop analyses feed the
mesh at every site and nowhere else, so the drop figures hold only if the
package feeds every site. On rse_top-17 there are 56 VDD and 42 VSS sites.

M9 carries vertical straps 1.8 um wide, the two rails alternating every
3.125 um. M8 carries horizontal bars 1 um wide, 5.4 um apart for each rail,
from die edge to die edge, with a via stack down to M5 at every crossing with
a lane or spine strap. M8 and M9 over the whole outline belong to this mesh.

.. list-table:: Power and static drop
   :header-rows: 1
   :widths: 44 32 24

   * - figure
     - value
     - run
   * - power of the top with its four lanes, bench workload
     - 248.1 mW, 354 mA at 0.7 V
     - rse_top-17 sign-off
   * - power of one lane, bench workload
     - 57.7 mW, of it 47.0 mW in the SRAM macros
     - rse_lane-12 sign-off
   * - drop inside a lane (limit 0.8%)
     - 0.56% VDD, 0.46% VSS
     - rse_lane-12 sign-off
   * - drop in the top, with each lane's current spread along its straps
       (limit 1.7%)
     - 0.59% VDD, 0.68% VSS
     - flat-03, ``make top-drop``
   * - drop in the top, sign-off's analysis with each lane's current at one
       node
     - 2.08% VDD, 1.97% VSS, open as a fault of the analysis
     - rse_top-17 sign-off
   * - both levels (limit 2.5%)
     - 1.15% VDD, 1.14% VSS
     - rse_lane-12 and flat-03

Clocks
------

``clk`` comes from the chip's main clock tree at 937 ps, one eighth of the
LPDDR5X-8533 data rate, so the fabric ports cross no clock domain. It enters
at the centre of the south edge, and the top's tree runs up the spine and
balances the lanes' clock pins against the lanes' own insertion delay.

The port budgets below count from the clock edge as it reaches the engine's
registers, at the mean arrival of the top's tree, and not from the edge at the
``clk`` pin. The chip's tree must therefore reach the ``clk`` pin earlier than
the neighbours' registers by the insertion delay in the table. The lanes'
registers are clocked 5 to 17 ps after the top's at the slow corner and 5 to
14 ps after at the fast one (flat-03), and the flat timing of the top with its
lanes passes in every mode and corner with that offset.

.. list-table:: Insertion delay from the ``clk`` pin to the top's registers (rse_top-17 sign-off)
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 481.6 ps
     - 347.7 ps
     - 271.0 ps
   * - ``lite_clk``
     - 470.4 ps
     - 344.0 ps
     - 271.0 ps

The skew among the top's registers is 42 ps, and no port register is more
than 18.4 ps from the mean (rse_top-17).

The AXI4-Lite clock is not an input. The chip's clock controller drives
``lite_clken`` from one of its ``clk`` registers, and it must arrive at the pin
no later than 400 ps after the ``clk`` edge. It enables a clock gate inside
the engine (``u_lite_gate``), whose output is ``lite_clk``. ``lite_clk``
rises on the ``clk`` edge that ends each cycle in which ``lite_clken`` is
high, so the AXI4-Lite master must run on a divided clock of that same phase.
The sequence of ``lite_clken`` is:

* high in every second ``clk`` cycle from power-up on, through both resets,
  because ``lite_rst_n`` is sampled on ``lite_clk``,
* never high in two cycles in a row, because paths on ``lite_clk`` are timed
  at 1,874 ps,
* free in shift mode, where ``test_mode`` opens the gate.

The master's reset must be released on the same phase.


Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 16 16

   * - interface
     - edge
     - neighbour
     - input delay
     - output delay
   * - ``f0_``, ``f1_``
     - north
     - mesh stop beside the north edge
     - 400 ps
     - 400 ps
   * - ``lite_``
     - north, centre
     - AXI4-Lite master on ``lite_clk``
     - 800 ps
     - 800 ps
   * - ``lite_clken``
     - north, centre
     - clock controller
     - 400 ps
     -
   * - ``snp_``
     - west
     - coherence directory, beyond the west neighbour
     - 500 ps
     - 500 ps
   * - clock, reset, test and ``irq``
     - south, centre
     - clock tree, reset and test controllers
     - 400 ps, 3 ns in shift
     - 400 ps, 3 ns in shift

The delays are the share of the period that the outside takes, 937 ps on
``clk`` and 1,874 ps on ``lite_clk``, and in shift mode 10 ns. Every budget
is met at every corner in rse_top-17's sign-off and in the flat timing of
flat-03.


Reset
-----

``rst_n`` is the reset of the engine's main domain and also of both fabric
ports and the snoop link, as AXI requires of a master and its slave. The home
agents and the directory must see the same reset on these links. An engine
write that was in flight when ``rst_n`` was asserted may or may not be
performed, so the home must complete or drop every engine write before the
directory sends the first snoop after that reset. The engine accepts a snoop
once ``snp_ready`` rises after reset and answers it with hit = 0.

``lite_rst_n`` resets only the AXI4-Lite port and the configuration
registers, and must be applied together with the reset of the AXI4-Lite
master. It is synchronous to ``lite_clk``. What each reset does to a running
sweep is given in the specification.

At power-up both resets are held low for at least 16 ``clk`` cycles, with
``clk`` running and ``lite_clken`` toggling, and can then be released in any
order. In mid-traffic each reset can be applied alone, for at least 10
``clk`` cycles. These are the lengths that the testbench applies, and shorter
pulses are not verified.

.. list-table:: Behaviour around the resets
   :header-rows: 1
   :widths: 50 50

   * - item
     - behaviour
   * - every fabric VALID, ``RREADY``, ``BREADY``, ``snp_ready``,
       ``snp_rsp_valid`` and ``snp_done_valid``
     - low from the fourth ``clk`` cycle of the reset on
   * - ``RREADY`` and ``BREADY``
     - high from the first cycle after the release, and high at all times
       outside reset
   * - ``snp_ready``
     - high within two cycles after the release
   * - lookups in the lanes
     - wait for the lanes' walk over their tag words, 64 cycles, while a START
       written in that time is taken
   * - AXI4-Lite READY outputs after ``lite_rst_n``
     - low in the first ``lite_clk`` cycle after the release, high from the
       second


Fabric IDs
----------

Each port has up to 8 sweep reads (single lines or 64-beat page bursts), 8
fills and 16 writes outstanding, each on its own ID as the interface's ID plan
gives. The fabric may return R beats of different IDs interleaved and B
responses in any order, but must keep the beats of one ID in order. The engine
holds ``RREADY`` and ``BREADY`` high at all times outside reset and never
refuses a beat or a response.


Locked reads
------------

A line whose write-back has been dropped three times by snoops is read
locked. The engine lowers ``snp_ready`` before the read's AR and raises it
once the line has committed or been released, so the directory must expect
``snp_ready`` to stay low for the time below. Property 4 keeps this stall from
closing a loop.

.. list-table:: Stall of ``snp_ready``, in ``clk`` cycles
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - all hits, idle
     - bound
   * - snoops already accepted pass their compare, AR register
     - 2
     - 2
   * - AR waits behind fills of the port's two lanes
     - 0
     - 8
   * - read latency ``Lr``
     - ``Lr``
     - ``Lr``
   * - lines ahead of it in its lane's slots
     - 0
     - 10
   * - R handshake to the commit grant, south lane
     - 12
     - 12
   * - lookups miss: a fill slot frees, then the line's own fill
     - 0
     - ``2(Lf + 6)``
   * - lines ahead in the write-back queue
     - 0
     - 7
   * - pending-write list full: one B response
     - 0
     - ``Lb + 2``
   * - ``snp_ready`` register
     - 1
     - 1
   * - total
     - ``Lr + 15``
     - ``Lr + 2Lf + Lb + 54``

``Lr`` is the latency of the locked read at the pins, including any beats of
other reads that the fabric returns first. ``Lf`` is the fill latency and
``Lb`` the B latency. The locked read goes out behind waiting fills only,
ahead of other re-reads and page bursts. The bound assumes that AR, AW and W
are never held off, and every cycle in which the fabric holds one of them off
adds one. Each snoop station added on the west side adds one cycle to the
first row. With the latencies of the
sustained workload (40, 60 and 30 cycles) the stall is 55 cycles when the line
hits and at most 244 cycles (229 ns). A line is locked at most once per sweep,
and only one lock is outstanding at a time.


Figures that are estimates
--------------------------

The SRAM macros have a typical timing and power view only. Timing through
them carries a 10% derate at every corner, and every figure that rests on
them is an estimate: the lanes' timing views, the flat timing, the power and
the static drop. Power is measured on the testbench's sustained workload (2
lines per cycle, 25% of lines changed, 0.5% of lookups missing), so another
workload draws another current. The pin counts, pin positions and bump sites
above come from rse_top-17 on the earlier outline. The top's drop of 0.59%
and 0.68% is the project's own analysis, while sign-off's analysis reads
2.08% and 1.97% with each lane's current drawn at one node.


Scan
----

The scan ports sit at the centre of the south edge. ``scan_in`` and
``scan_out`` carry one bit per chain, 88 in all, and every flop is on a chain
(51,052 flops in gate-03).

.. list-table:: Scan chains (gate-03)
   :header-rows: 1
   :widths: 30 25 20 25

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - chains
     - flops per chain
   * - lane ``k`` (0 to 3)
     - ``16k`` to ``16k+15``
     - 16 each
     - 504 or 505
   * - spine
     - 64 to 87
     - 24
     - 783

In shift mode ``scan_en`` and ``test_mode`` are both high, ``clk`` runs at
10 ns, and every clock gate is open, so the longest chain loads in 7.83 us.
In functional mode both are low, and a gate on ``scan_en`` holds the lanes'
bits of ``scan_out`` low. The scan shift simulation of gate-03
shifted every chain of the flat netlist as traced. The chip's test controller
drives ``scan_en`` and ``test_mode`` and supplies the shift clock on ``clk``.
A chain may return its data inverted, since the kit's scan flops have an
inverted output only.
