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
   store. The engine asserts ``snp_done_valid`` for a write at most 34
   cycles after that write's B handshake, so no store is held for longer
   than the write's B latency and those 34 cycles.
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
rtl-freeze), and the current layouts rse_lane-23 and rse_top-48 are built on
it. The final DEF of rse_top-48 has this die and places the four lanes as
listed, and the pin counts and positions in the second table are taken from
that DEF.

.. list-table:: Outline
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - die
     - 308.232 x 370.170 um (114,098 um2), tall side north to south
   * - lanes
     - 108.108 x 179.280 um, one at each corner, 1.0 um from the die edges
       (0.954 um from the north edge)
   * - spine between the west and east lanes
     - 90.016 um
   * - channel between the north and south lane of a side
     - 9.648 um
   * - routing layers of the top
     - M1 to M7, with every third M7 track left to the chip
   * - routing layers of the lanes
     - M1 to M5
   * - power mesh of the top
     - M8 and M9
   * - macros
     - 36, all inside the lanes

.. list-table:: Pins by edge and layer (rse_top-48)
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
     - x = 0.1 to 150.1 um
     - 347
     -
     - 347
     -
     - 473
     - 1,167
   * - north
     - ``lite_``, ``lite_clken``, ``lite_rst_n``
     - x = 150.2 to 158.0 um
     - 54
     -
     - 54
     -
     -
     - 108
   * - north
     - ``f1_``
     - x = 158.2 to 308.0 um
     - 347
     -
     - 347
     -
     - 473
     - 1,167
   * - west
     - ``snp_``
     - y = 180.3 to 189.8 um, in the channel between lanes 0 and 1
     -
     - 45
     -
     - 45
     -
     - 90
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``irq``
     - x = 148.2 to 160.1 um
     - 2
     -
     - 3
     -
     -
     - 5
   * - south
     - ``scan_in``, ``scan_out``
     - x = 109.2 to 199.1 um
     - 88
     -
     - 88
     -
     -
     - 176
   * - all
     -
     -
     - 838
     - 45
     - 839
     - 45
     - 946
     - 2,713

The east edge has no pin. Each fabric port has 299 pins on M7 over its north
lane (``rdata[511:341]``, ``rid``, ``rresp``, ``ruser``, AR, AW and B), where
the top can reach the edge only on M7. The other 868, the handshakes,
``rdata[340:0]`` and the W channel, lie over its half of the spine (x = 109.1
to 150.1 um for ``f0_``), 347 each on M3 and M5 and 174 on M7.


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
DEF of rse_top-48 it found 1,606 reserved tracks across the die and passed
over the 946 pin shapes, 103,046 wire shapes and 136,512 special (supply)
shapes on M7. No cell has a shape on M7, and the lanes route no higher than
M5, so they never reach it.


Power and bumps
---------------

The supply enters only at VDD and VSS bumps. Each rail has its own 50 um grid
of sites, which ``flow/top/bump_sites.tcl`` writes to
``signoff/rse_top.bumps.toml`` from the placed top. The first VDD site stands
6.4 um from the west edge and 12.5 um from the south edge, and the VSS grid is
offset by 25 um both ways. A bump lands on a 16 um pad, whose via array
reaches every M9 strap of its rail under the pad. The drop analyses feed the
mesh at every site and nowhere else, so the drop figures hold only if the
package feeds every site. On rse_top-48 each rail has 42 sites in six columns
and seven rows, the last VDD row at y = 312.5 um and the last VSS row at
y = 337.5 um.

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
     - 256.1 mW, 366 mA at 0.7 V
     - rse_top-48 sign-off
   * - power of one lane, bench workload
     - 58.4 mW, of it 46.9 mW in the SRAM macros
     - rse_lane-23 sign-off
   * - drop inside a lane (limit 0.8%)
     - 0.66% on the worse rail (VSS)
     - rse_lane-23 sign-off
   * - drop in the top, with each lane's current spread along its straps
       (limit 1.7%)
     - 1.54% VDD (10.8 mV), 0.98% VSS (6.8 mV)
     - rse_top-48, ``make top-drop``
   * - drop in the top, sign-off's analysis with each lane's current at one
       node
     - 2.84% VDD (19.9 mV), 2.29% VSS (16.0 mV), open as a fault of the
       analysis
     - rse_top-48 sign-off
   * - both levels (limit 2.5%)
     - 2.20% VDD, 1.64% VSS (the top's own figures plus the lane's 0.66%)
     - rse_lane-23 and rse_top-48

Both analyses of the top feed the grid at the bump sites and take the power
above, the top's own cells and each lane at the 58.4 mW of its own sign-off.
They differ in where a lane draws its current. Sign-off's analysis draws a
lane's whole current at one node of one M5 strap, while the lane draws it
along all of its M5 straps, so its figures are left open as a fault of the
analysis. Its worst nodes lie inside lanes 2 and 1. Every other check of the
whole sign-off of rse_top-48 passes, slack included (+37.6 ps of setup and
+5.2 ps of hold), and the drop stands in ``signoff/pending``, so the verdict
is SIGNOFF OPEN with 28 checks passed.

The project's own check (``make top-drop``) spreads each lane's current along
the lane's straps, and it is the figure that the top's share of 1.7% is held
to. Its refusal case, a supply fed at one bump, must fail, and on rse_top-48
it does (97.24% on VDD). The drop inside a lane adds to the top's, so the two
levels together are held to 2.5%.

Clocks
------

``clk`` comes from the chip's main clock tree at 937 ps, one eighth of the
LPDDR5X-8533 data rate, so the fabric ports cross no clock domain. It enters
at the centre of the south edge, and the top's tree runs up the spine and
balances the lanes' clock pins against the lanes' own insertion delay.

The port budgets below count from the clock edge as it reaches the engine's
registers, at the mean arrival of the top's tree, and not from the edge at the
``clk`` pin. The chip's tree must therefore reach the ``clk`` pin earlier than
the neighbours' registers by the insertion delay in the table. In the flat
timing of flat-22 the north lanes' registers (``u_lane0`` and ``u_lane2``)
are clocked on average 25.9 and 26.7 ps after the top's at the slow corner,
and the south lanes' 0.7 and 1.4 ps before them. At the fast corner every
lane's registers are clocked before the top's, the north lanes' by 11.2 and
10.4 ps and the south lanes' by 38.3 and 38.7 ps. The worst setup of the top
with its lanes is +3.9 ps in functional mode at the slow corner, on a path
inside ``u_lane2`` (``g_bank[2].u_bank.result_hit[1]`` to
``g_bank[2].u_bank.result_lookup[67]``), and hold there has +23.0 ps.

Flat timing counts the input budgets from the mean arrival of all registers,
and the lanes' early registers pull that down at the fast corner, where the
budgets start at 244.4 ps against the top's own mean of 275.0 ps. The inputs
therefore reach the top's registers about 30 ps earlier there than the top
alone reads them. Port 0's input register is clocked near the late end of
the top's range, so its inputs need the most delay, and three of its read
data bits (461, 481 and 498) carry one buffer each from the top's hold ECO.
Flat timing passes in every mode and corner. Its least hold slack is
+3.3 ps in functional mode and +3.9 ps in shift mode at the fast corner, at
``f0_ruser[0]`` into the same input register (flat-22).

.. list-table:: Clock arrival from the ``clk`` pin
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock pins
     - slow, rse_top-48
     - slow, flat-22
     - fast, rse_top-48
     - fast, flat-22
   * - top's registers on ``clk``
     - 398.1 to 457.2 ps, mean 411.8
     - 400.4 to 459.5 ps, mean 415.9
     - 263.3 to 301.8 ps, mean 275.0
     - 267.8 to 304.1 ps, mean 278.7
   * - top's registers on ``lite_clk``
     -
     - 408.3 to 414.6 ps, mean 412.0
     -
     - 269.2 to 275.8 ps, mean 273.0
   * - lanes' ``clk`` pins
     - 111.2 to 139.1 ps
     - 107.1 to 134.3 ps
     - 72.9 to 100.9 ps
     - 69.3 to 96.4 ps

The rse_top-48 columns are the router's own report after routing, made
before the hold ECO, which left the clock tree alone. The flat-22 columns
come from the flat timing with extracted parasitics of both levels. In both,
the south lanes' pins are reached first at either corner. The top's registers
lie within 59.1 ps of each other on rse_top-48.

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
is met at every corner in both modes in the flat timing of flat-22 (see
Clocks).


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

Each port has up to 29 sweep reads (single lines or 64-beat page bursts), 8
fills and 16 writes outstanding, on the IDs that the interface's ID plan
gives. A sweep ID carries one page burst or up to four single-line reads, and
ID 7 carries only the locked read. The fabric may return R beats of different
IDs interleaved and B responses in any order, but must keep the beats of one
ID in order. The engine holds ``RREADY`` and ``BREADY`` high at all times
outside reset and never refuses a beat or a response.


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
   * - lookups miss while every fill slot is busy: the answers ahead
     - 0
     - ``K``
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
     - ``Lr + 2Lf + Lb + 54 + K``

.. list-table:: Answers ahead of the locked line's last fill slot
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``DECODERS``
     - line slots
     - other lines in the lane
     - their capabilities
     - ``K``
   * - 2
     - 6
     - 21
     - 84
     - 150
   * - 3
     - 9
     - 24
     - 96
     - 163
   * - 4
     - 12
     - 27
     - 108
     - 175

``Lr`` is the latency of the locked read at the pins, including any beats of
other reads that the fabric returns first. ``Lf`` is measured the same way,
as the longest latency from AR to R at the pins of the fills of the locked
line's lane that return while ``snp_ready`` is low, and ``Lb`` is the B
latency. The locked read has a read tracker of its own and goes
out behind waiting fills only, ahead of page bursts and of every other
re-read, a page tracker's own re-reads included. The engine keeps a line
credit of the port for the locked beat before it lowers ``snp_ready``, so a
wait for that credit comes before the stall and is not part of it. In the
write-back queue the locked line goes ahead of every line that is not yet in
the request register, so it needs fewer pending-write slots than the list
holds and waits for at most one B response at any ``DECODERS`` from 2 to 4.
The bound
assumes that AR, AW and W are never held off, and every cycle in which the
fabric holds one of them off adds one. Each snoop station added on the west
side adds one cycle to the first row. With the latencies of the sustained
workload (40, 60 and 30 cycles) the stall is 55 cycles when the line hits and
at most 394 cycles (369 ns) at two decoders. A line is locked at most once
per sweep, and only one lock is outstanding at a time.

The lane answers the locked line first from a fill and sends it ahead of the
lines that wait on the same fills. When its lookups miss while all four fill
slots of its lane are busy, though, it needs a slot to free, and a slot frees
only once every capability waiting on it has been answered, one a cycle.
Every other line in the lane can wait there, in a line slot or among the 16
parked lines, with four capabilities each, so ``K`` starts from
``4(3 DECODERS + 15)`` answers. The busy fills were sent before the locked
line's misses, so the last of their beats arrives within the fill row's first
``Lf + 6``. From then on the locked line's misses stay in the bank result
registers and no other miss joins a slot, except in the few cycles that its
bounced misses take to come back. The rest of ``K`` (66 cycles) is made up
as follows:

- ten changes of slot in the answer engine at four cycles each, one to each
  busy slot and one to and from the locked line's own slot for each of its
  first three fills (40);
- the locked line's own four answers (4);
- misses that join while its bounced misses come back (6);
- each of the two fill round trips waiting behind the fills of the port's
  other lane (16).

At three and four decoders ``K`` has one cycle more, because the line slots
ahead of the locked line take 11 cycles to decode (eight lines at 4/3 cycles,
or eleven at one) against the 10 of the row above.

The worst case that we have run is the locked line's four words in four cold
bitmap lines while its lane's four fill slots are held by fills that every
later line joins, with fills after 200 cycles, reads after 5 and B after 1.
At four decoders 22 or 23 lines waited on each busy slot. The busy fills
returned 138 to 144 cycles after ``snp_ready`` fell, and the 89 capabilities
waiting on them were answered by cycle 250, about four cycles going to each
change of slot. The locked line sent its four fills as the slots freed, at
cycles 177, 197, 223 and 250. The last returned at 457, and ``snp_ready``
rose at 466, against a bound of 635. Without ``K`` the bound would be 460.
The same case at two decoders reads 457 cycles. There a drawn round with the
beats of different reads interleaved reached 655 cycles, which is 5 past the
bound without ``K`` (800 with it). ``make top-bench-lock-slots`` runs the fixed cases and
drawn rounds at each ``DECODERS`` and holds every stall to the bound.


Figures that are estimates
--------------------------

The SRAM macros have a typical timing and power view only. Timing through
them carries a 10% derate at every corner, and every figure that rests on
them is an estimate: the lanes' timing views, the flat timing, the power and
the static drop. Power is measured on the testbench's sustained workload (2
lines per cycle, 25% of lines changed, 0.5% of lookups missing), so another
workload draws another current.


Scan
----

The scan ports sit at the centre of the south edge. ``scan_in`` and
``scan_out`` carry one bit per chain, 88 in all, and every flop is on a chain
(53,287 flops in gate-18).

.. list-table:: Scan chains (gate-18)
   :header-rows: 1
   :widths: 30 25 20 25

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - chains
     - flops per chain
   * - lane ``k`` (0 to 3)
     - ``16k`` to ``16k+15``
     - 16 each
     - 508 or 509
   * - spine
     - 64 to 87
     - 24
     - 863 or 864

In shift mode ``scan_en`` and ``test_mode`` are both high, ``clk`` runs at
10 ns, and every clock gate is open, so the longest chain loads in 8.64 us.
In functional mode both are low, and a gate on ``scan_en`` holds the lanes'
bits of ``scan_out`` low. The scan shift simulation of gate-18 shifted every
chain of the flat netlist as traced, with no bit wrong or unknown. The chip's
test controller drives ``scan_en`` and ``test_mode`` and supplies the shift
clock on ``clk``.
A chain may return its data inverted, since the kit's scan flops have an
inverted output only.


Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/`` and
writes a manifest beside them. It only reads the levels' final layouts and
never starts a flow, so it can run in the checkout that built them. The layout
runs are named on the command line, because the manifest traces every file to
its run::

   make handoff LANE_RUN=rse_lane-23 TOP_RUN=rse_top-48

Without both names the target stops before it makes anything, and an input
that is missing or empty stops it too, so no view is ever written empty. The
corners are slow (SS), typical (TT) and fast (FF). On the views of rse_lane-12
and rse_top-17, from an empty folder and with the parasitics still to extract,
the target took 3 min 37 s, most of it in the six extractions. Run again with
nothing changed, it rewrites only the manifest.

.. list-table:: Views in ``build/handoff/``
   :header-rows: 1
   :widths: 30 30 40

   * - file
     - view
     - made by
   * - ``rse_lane.gds``
     - lane layout
     - copy of the lane flow's GDS
   * - ``rse_lane.lef``
     - lane abstract, one for R0 and MY
     - copy of the abstract that the lane flow writes
   * - ``rse_lane_slow.lib``, ``rse_lane_typical.lib``, ``rse_lane_fast.lib``
     - lane timing views
     - copies of the lane's views, written after the lane's sign-off from
       sign-off's extraction of each corner, each in a session of its own
       from constraints without ``set_driving_cell``
   * - ``rse_lane.v``
     - lane final netlist
     - copy
   * - ``rse_lane_slow.spef``, ``rse_lane_typical.spef``,
       ``rse_lane_fast.spef``
     - lane parasitics
     - OpenROAD's extractor on the lane's final DEF, by the rule that flat
       timing uses (``flow/flat.mk``)
   * - ``rse_lane.func.sdc``, ``rse_lane.shift.sdc``
     - lane constraints of each mode
     - ``constraints/rse_lane.func.sdc`` and ``.shift.sdc`` read by the timer
       on the routed lane and written out again (``flow/handoff/sdc.tcl``)
   * - ``rse_top.gds``
     - top layout with the four lanes merged in
     - copy of the top flow's GDS
   * - ``rse_top.lef``
     - abstract of the whole block
     - ``flow/handoff/top_abstract.tcl`` on the top's final database
   * - ``rse_top_slow.lib``, ``rse_top_typical.lib``, ``rse_top_fast.lib``
     - timing views of the whole block, lanes included
     - ``write_timing_model`` on the routed top with its parasitics and the
       lanes' views of the same corner, one corner a session
       (``flow/handoff/top_liberty.tcl``)
   * - ``rse_top.v``
     - top final netlist, with the lanes as ``rse_lane`` instances
     - copy
   * - ``rse_top_slow.spef``, ``rse_top_typical.spef``, ``rse_top_fast.spef``
     - top parasitics, up to the lanes' pins
     - as for the lane
   * - ``rse_top.func.sdc``, ``rse_top.shift.sdc``
     - top constraints of each mode
     - as for the lane, on the top with the lanes read as blocks
   * - ``manifest.txt``
     - name, sha256, size, layout run and commit of every view
     - ``flow/handoff/manifest.tcl``, with the commit of the checkout that
       ran the target

The top's abstract keeps each signal pin on its edge and layer, as listed
under Outline and pins. M1 to M6 are blocked over the whole outline. On M7 the blockage
leaves a 96 nm opening centred on every reserved track, which is room for a
wire of the least width (32 nm) with its spacing (32 nm) on both sides, so the
chip sees all 1,606 reserved tracks as free across the block. The M8 bars and
M9 straps of each rail are the shapes of its pin (``VDD`` and ``VSS``, 68 bars
and 49 straps each), and M8 and M9 are not blocked otherwise.

The block's timing views are written from the top's functional constraints
with ``set_driving_cell`` taken out, because the writer would count the
driver into every arc. ``scan_en`` and ``test_mode`` are left free, so the
views keep the shift paths, as the lanes' views do. Every arc includes the
top's clock insertion (the ``max_clock_tree_path`` of ``clk`` starts at
462 ps at the slow corner, 358 ps at the typical and 304 ps at the fast one,
rse_top-48), which the chip's tree must make up as described under Clocks.
Note that the timer takes that insertion off the arcs while the clock is
ideal, as it treats the chip's own registers, and uses the arcs as written
once the clock is propagated. The AXI4-Lite ports are timed against ``clk``
in the views, because ``lite_clk`` is made inside the block, so the chip's
constraints must give those ports the 1,874 ps of ``lite_clk``. The views rest on the SRAMs' typical
timing, so they are estimates like the lanes' views.

The constraint files need none of the project's scripts. The committed
constraints count the port budgets from the mean clock arrival at the
registers, and the timer turns that into a ``-reference_pin`` on one register
clock pin of the layout, found at the slow corner. The top's files take that
pin from the top alone, with the lanes as blocks (in the views of rse_top-48,
``g_port[0].u_trackers.candidate_index[0]$_DFFE_PP_/CLK`` for ``clk`` in
functional mode and ``u_regs.bitmap_base_lo_q[31]$_DFFE_PP_/CLK`` for
``lite_clk``), while flat timing finds it over the flat design with the lanes'
registers, which moves it later. The three corners' parasitics hold the same
values, because the platform's extraction rules have a single process model,
and the files differ only in their date line.

The top's constraint files carry no derate for the SRAM macros, because the
macros are not loaded when the top is read with the lanes as blocks. A flat
session must therefore add the four ``set_timing_derate`` lines for the two
macros from ``rse_lane.func.sdc``, as the project's flat timing does, or the
macros' arcs are timed with 5% instead of 10%.

The release views were rebuilt from rse_lane-15 and rse_top-19 with
``make handoff LANE_RUN=rse_lane-15 TOP_RUN=rse_top-19`` in the release
checkout (commit 2e878c5), in 25 seconds once the release's own checks had
extracted the parasitics, and ``build/handoff/manifest.txt`` traces each of
the 22 files to its run and commit. They were read back once, with the same
scratch scripts as the earlier views below. The lane abstract is 108.108 by
179.280 um with ``SYMMETRY Y`` and its 1,282 signal pins on the east edge on
M4; the top abstract is 308.232 by 370.170 um with 2,713 signal pins, and its
M7 obstruction leaves 1,606 openings, 1,605 of them 96 nm wide on the
reserved tracks. The lane GDS holds the nine macro instances and via cells
named with the ``rse_lane_`` prefix, and the top GDS the four lanes (two R0,
two MY). Both netlists with the SPEF of both levels at the slow corner and the
hand-off ``rse_top.func.sdc`` read in sta in three minutes: worst setup
-8.4 ps on ``f1_awready`` into port 1's write data clock gate, the miss that
rse_top-19's sign-off reported, and worst hold +14.8 ps. The top's Liberty
views of the release were not read back.

Views of the current layouts rse_lane-23 and rse_top-48 were made with
``make handoff LANE_RUN=rse_lane-23 TOP_RUN=rse_top-48`` at commit 5a3cf2c in
35 seconds, and the manifest traces each of the same 22 files to its run and
that commit. They were read back as text only. Every file matches its sha256
in the manifest, and both GDS files are byte copies of their flows' GDS. Each
Liberty view was written in a session with its own corner loaded and names
that corner in its header (0.63 V and 100 C for slow, 0.70 V and 25 C for
typical, 0.77 V and 0 C for fast), and the fast views carry the fast delays.
The lane's ``out_valid``, for example, rises 239.8 ps after ``clk`` at the
least slew and load in ``rse_lane_fast.lib``, 314.6 ps in the typical view and
446.9 ps in the slow one. The lane's views have 1,283 signal pins, one more than
the 1,282 of the rse_lane-13 views below, and the top's have 2,713.
The lane abstract is 108.108 by 179.28 um with ``SYMMETRY Y`` and the top
abstract 308.232 by 370.170 um, both of class BLOCK. The hand-off
``rse_top.func.sdc`` carries no SRAM derate, and ``rse_lane.func.sdc`` carries
the four lines. No view of these layouts was read in a timing session, so the
setup and hold of the hand-off netlists with their parasitics, and the ports
against the top's Liberty views, have not been checked on them, and the GDS
files were not checked for DRC or LVS here. The read-back below belongs to
earlier views.

The views of rse_lane-13 (layout commit 0c4a31d) and rse_top-18 (layout
commit f525533), made by ``make handoff`` in a checkout at 97d747b as the
manifest records, were read back once, each in a fresh session, as an
integrator would read them. This is not kept as a check. The lanes' Liberty
files, all four constraint files other than ``rse_top.func.sdc``, and the
typical and fast parasitics were not read back, and the GDS files were not
checked for DRC or LVS here.

.. list-table:: Read-back of the views of rse_lane-13 and rse_top-18
   :header-rows: 1
   :widths: 24 26 50

   * - views
     - read by
     - result
   * - ``rse_lane.lef``, ``rse_top.lef``
     - OpenROAD, ``read_lef`` after the kit's technology LEF
     - ``rse_lane`` 108.108 x 179.280 um, class BLOCK, ``SYMMETRY Y``, 1,282
       signal pins, all on the east edge on M4 (y = 28.1 to 151.1 um).
       ``VDD`` has 63 and ``VSS`` 66 shapes on M5. ``rse_top`` 308.232 x
       370.170 um, class BLOCK, 2,713 signal pins: north 572 on M3, 572 on M5
       and 1,298 on M7, south 90 on M3 and 91 on M5, west 45 on M4 and 45 on
       M6. ``VDD`` and ``VSS`` each 68 shapes on M8 and 49 on M9. M1 to M6
       are each one blockage over the outline. The M7 blockage has 1,606
       pieces and leaves 1,605 openings of 96 nm and one of 64 nm at the west
       edge, each centred on a reserved track, and no M7 pin is centred on a
       reserved track.
   * - ``rse_lane.gds``, ``rse_top.gds``
     - KLayout, from Python
     - ``rse_lane.gds`` has the one top cell ``rse_lane``, 108.108 x 179.280
       um, with five ``fakeram7_64x256`` and four ``fakeram7_64x28``.
       ``rse_top.gds`` has the one top cell ``rse_top``, 308.232 x 370.170
       um, with four ``rse_lane`` instances, R0 at (1.000, 189.936) and
       (1.000, 1.008) and MY at (307.232, 189.936) and (307.232, 1.008), and
       20 and 16 macro instances below them. Its via cell
       ``VIA_VIA45_1_2_58_58`` holds two different M4 pads, the top's and the
       lane's larger one.
   * - ``rse_top_slow.lib``, ``rse_top_typical.lib``, ``rse_top_fast.lib``
     - OpenROAD's ``sta``, the block under a wrapper, ``clk`` at 937 ps and
       propagated from the pin, 400 ps on the fabric ports, 500 ps on the
       snoop port
     - At the slow corner ``f0_rvalid`` needs -66.3 ps of setup and 301.7 ps
       of hold at the ``clk`` pin, and ``f0_awvalid`` leaves 744.7 ps after
       it, 207.7 ps short of its budget. The worst outputs are
       ``f1_awaddr[7]`` (290.6 ps short) and ``snp_ready`` (268.0 ps short),
       and the inputs meet their budgets. At the typical corner the outputs
       are at most 70.6 ps short, and at the fast corner every port meets
       its budget (+45.2 ps). With the clock ideal at the pin every port
       meets its budget at every corner (+159.4 ps at the slow one).
   * - ``rse_top.v`` with ``rse_lane.v``, ``rse_top_slow.spef`` and
       ``rse_lane_slow.spef`` (``read_spef -path`` for each lane),
       ``rse_top.func.sdc``
     - OpenROAD's ``sta``, slow corner libraries
     - Setup WNS +24.3 ps (``u_lane0/g_decoder[1].u_decoder.stage1_exponent[3]``
       to ``result_offset[32]``), TNS 0. Hold worst +16.5 ps (``snp_addr[32]``
       to ``u_snoop.compare_line[32]``). 70 drivers have no parasitics, and
       all of them drive nothing (six unused top inputs and 64 unused
       full-adder outputs, four in the top and 15 in each lane). The session
       took 2 min 24 s and 4.6 GB.

The shortfall of the outputs with the clock at the pin is the top's clock
insertion, which the view's arcs include and the chip's tree must make up.
With it made up (the ideal clock above), ``f0_awvalid`` has 273.3 ps to spare.

The flat setup path is the one that flat-04 reports at +23.9 ps within the
lanes, and the two agree within 0.4 ps. Flat-04's worst path, from
``f0_wready`` to the clock gate of port 0's write-back data at +17.0 ps, is
not the worst in the read-back, so it has at least +24.3 ps there. Its input
budget counts from the hand-off constraints' reference pin, found over the top
alone, and not from the one that flat-04 finds over the flat design, whose
clock arrives at 502.6 ps. In ``rse_top.gds`` each of the
177 standard cells that the lanes use holds its shapes twice
(``AND2x2_ASAP7_75t_L`` has 160 against 80 in ``rse_lane.gds``), since the
merge joins the lane's copy of the cell with the platform's. The repeated
shapes are exact copies, so the geometry is the same. Both GDS files name the
two SRAM cells but hold no shapes for them, because the kit has no layout for
its SRAM macros, so the chip's GDS merge must supply them.

The via cell with two pads is a fault of those views. The merge joined the
lane's via cells with the top's cells of the same name, and four of the five
came out as exact copies, but the lane's ``VIA_VIA45_1_2_58_58`` has a larger
M4 pad than the top's, so every top via of that name took both pads. That is
the short between VDD, VSS and two signals that sign-off's LVS found in the
first GDS of rse_top-18. The lane's GDS
now names its via cells with the prefix ``rse_lane_``, and the top's GDS was
merged again from it. Read the same way, the flow's GDS of both levels after
that merge have the same top cells and lane placements as above, and no cell
of one name differs between them apart from the exact copies of the standard
cells. The GDS views of rse_lane-23 and rse_top-48 in ``build/handoff/`` are
copies of these flows' GDS, and both name the lane's via cells with that
prefix.
