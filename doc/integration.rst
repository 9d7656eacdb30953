Integration notes
=================

The engine sits between the mesh stop on its north side and the coherence
directory beyond its west neighbour. It reads and writes memory as an AXI4
master of the home agents, and it learns of stores only through the snoops
that the directory sends. Its correctness rests on four properties of the
directory and the home, and on a few rules for reset, clocks and IDs, which
this page states for the chip's integrators.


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


Clocks
------

``clk`` comes from the chip's main clock tree at 937 ps, one eighth of the
LPDDR5X-8533 data rate, so the fabric ports cross no clock domain.

The AXI4-Lite clock is not an input. The chip's clock controller drives
``lite_clken`` from one of its ``clk`` registers, high in every second cycle,
and it must arrive at the pin no later than 400 ps after the ``clk`` edge. It
enables a clock gate inside the engine, whose output is ``lite_clk``.
``lite_clk`` rises on the ``clk`` edge that ends each cycle in which
``lite_clken`` is high, so the AXI4-Lite master must run on a divided clock of
that same phase. ``lite_clken`` must keep toggling in functional mode, and
the master's reset must be released on that phase.


Port budgets and pin sides
--------------------------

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

The delays are the share of the period that the outside takes, measured from
the clock edge at the pins. Port 0's pins spread over the north edge above
lane 0 and the west half of the spine, port 1's over the east half, and the
snoop pins lie at the channel between the two west lanes. The pin counts per
edge are in the specification's floorplan section.

The chip keeps every third M7 track across the engine's whole outline for its
own routes, and the engine places no shape on those tracks. The supply enters
at VDD and VSS bumps on a 50 um grid per rail, and the engine's power mesh on
M8 and M9 connects only there.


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


Scan
----

The scan ports sit at the centre of the south edge. ``scan_in`` and
``scan_out`` carry one bit per chain, and the chains, their lengths and the
shift mode are described in the specification. The chip's test controller
drives ``scan_en`` and ``test_mode`` and supplies the shift clock on ``clk``.
A chain may return its data inverted, since the kit's scan flops have an
inverted output only.
