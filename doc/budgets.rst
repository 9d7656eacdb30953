Lane outline and partition budgets
==================================

The lane is hardened once and placed four times, twice as drawn (R0) and twice mirrored about
the vertical axis (MY), so its outline, its pins and its port budgets must serve every corner
of the die. This note derives the outline from the first placements of the lane and the port
budgets from the top's floorplan. The lane's flow settings (``flow/lane/config.mk``) and
constraints (``constraints/rse_lane.func.sdc`` and ``rse_lane.shift.sdc``) carry the results.

Outline
-------

The lane holds nine SRAM macros and its standard cells. We size the core so that the cells,
with their tap cells, fill 52% of the core less the macros, which is the utilization that the
plan sets for RTL freeze.

=================================== ======== ===============
Item                                Count    Area (um2)
=================================== ======== ===============
fakeram7_64x256 (33.25 by 46.80 um) 5        7,780.5
fakeram7_64x28 (14.63 by 6.00 um)   4        351.1
Cells and taps, placed              36,800   6,183
=================================== ======== ===============

The cell figure is that of run rse_lane-03, after the scan flops were swapped in, the ports
buffered and the timing repaired at placement. The first synthesis of the lane gave 38,700
cells and the one of that run 31,400, against the plan's first estimate of 20,000 cells and
3,300 um2, so the estimate of 95 by 160 um no longer holds. The cells need
6,183 / 0.52 = 11,890 um2 of free core, and with the macros the core comes to 20,020 um2.

The top's outline fixes the lane's aspect. With lanes of width *w* and height *h*, a spine
of 90 um, lanes within 2 um of the die edges and a 10 um channel between the north and south
lanes of a side, the die is 2\ *w* + 94 um wide and 2\ *h* + 14 um tall. A die 1.2 times as
tall as wide then needs *h* = 1.2\ *w* + 49.4 um. The core is inset by 0.54 um on every side,
so (*w* - 1.08)(1.2\ *w* + 48.3) = 20,020 um2, which gives *w* = 110.4 um and
*h* = 182.0 um. On the site grid (0.054 um) and the row grid (0.27 um) the lane is
110.43 by 181.98 um, and the die 314.9 by 378.0 um (1.200). If the spine width changes, *h*
follows the same relation with 1.2 times the new spine width in place of 108.

The RTL has moved since. In run rse_lane-11 the placed cells and taps took 5,677 um2, which
fills 48.7% of this outline, and 51.7% once the clock tree and the repairs after it are in.
That is inside the floorplan check's band of 5 points around the plan, so the outline stays.

Outline at RTL freeze
---------------------

The RTL was frozen at commit b93b4f9 (run record rtl-freeze). Its lane, placed as in run
rse_lane-11, holds 33,954 cells whose area with the taps is 5,677 um2 (the placement report of
that run). A rebuild of the lane from a clean checkout of the frozen RTL gave the same final
netlist, views and parasitics, byte for byte. The same
derivation as above, with the layout's own gaps (1.0 um to the die edges, a 9.64 um channel
and a 90 um spine, so *h* = 1.2\ *w* + 49.38 um), gives the outline at 52%:

=========================== ====================== ============ =====================
Basis                       Lane (um)              Lane (um2)   Die (um, um2)
=========================== ====================== ============ =====================
Placed cells and taps       108.108 by 179.280     19,382       308.216 by 370.200, 114,102
Routed cells and taps       110.268 by 181.710     20,037       312.536 by 375.060, 117,220
Outline in use              108.108 by 179.280     19,382       308.232 by 370.170, 114,098
=========================== ====================== ============ =====================

The placed basis is the plan's, so the outline for the limits is the first row, a die of
114,102 um2 (1.201 tall to wide). The layouts from run rse_lane-13 and rse_top-18 on use it.
The top's flow rounds the die up to whole sites and rows, to 308.232 by 370.170 um, which is
114,098 um2 and leaves the channel between the lanes at 9.61 um. Runs up to rse_lane-12 and
rse_top-17 used the lane outline of 110.43 by 181.98 um (die 312.876 by 375.570 um).

The macros fit this outline as two groups of banks with the park macro between them. Against
the west edge they stack up to 2 (2.70 + 46.80 + 2.16 + 6.00) + 46.80 = 162.1 um of the
178.2 um core height. Two data macros and the 20 um channel between them take 86.5 um of the
width, which leaves a 20.5 um strip along the east edge beside each group, and between the
groups a band 59 um tall runs across the whole lane east of the park macro.

Floorplan
---------

The floorplan follows the data flow from the east edge, where every pin is, to the banks and
back.

- The banks stand in two groups of two, one 2.7 um below the north edge and one 2.7 um above
  the south edge. In each group the west bank is mirrored (MY) and the east bank keeps R0, so
  the pins of both face a 20 um channel between them. The bank logic (bit select and tag
  compare) sits in the channel, and the channel opens onto the middle band, where the
  decoders, line table and result logic are. Each tag macro stands on the open side of its
  data macro with the pin edges in line. The scripts pair each tag macro with its data macro by
  instance name, so they place whatever the RTL calls them.
- The park macro stands against the west edge in the middle of the lane, mirrored so that its
  pins face the miss queue and the result logic.
- The strip between each group and the die edge holds no cells, so the channel's wires can
  also leave along the edge, over the top of the east bank, towards the pins. With cells
  allowed there, the placer had put part of the bit select under the macros, where only M2
  and M4 cross, and global routing overflowed along both edges.
- The pockets west of the channels, between each group and the park macro, hold no logic
  either. They open only onto a channel's mouth, and the placer had filled them with logic of
  other banks, whose wires then crossed the mouth. Their blockages are soft, so the rows keep
  their taps and the supply rails that tie the straps over the west column to the grid.
- Each tag macro stands 2.16 um from its data macro, so the gap between them is a corridor
  from the channel into the middle band.
- Every macro keeps 2 um of free rows on its sides and 1 um above and below.
- The 1,282 signal pins lie on every second M4 track of the east edge, in the order of the
  spine's buses: configuration at the north end, then each bit of ``in_data`` beside the same
  bit of ``out_data``, the handshakes, the fill request and the events. ``clk``, ``rst_n`` and
  the test controls sit at the middle of the edge, and the scan ports are spread evenly, one pair
  for each band of flops.
- The supply straps run on M5 over the full height, over the macros too, and are the lane's
  supply pins. The top reaches them through stacked vias from its M8 and M9 mesh.

A first floorplan had all four banks in two columns facing one 14 um channel. Every wire into
that channel had to leave through its south end, and global routing overflowed by 17,500
tracks (run rse_lane-07). The two groups route without violations. On the 52% outline the
cell-free strips and pockets, the wider corridor beside each tag macro and a smaller router
reserve on M3 to M5 took the global route's overflow from 1,269 tracks to 20 (release layout
rse_lane-15). Supply via stacks with their pads on the routing tracks brought it to 7 (runs
rse_lane-13 and rse_lane-14), but were given up, because the macro vias then broke the top's
M4.W.3 rule. The overflow that was left sat on the strap columns in the middle of the lane,
where the stacks of both rails stood side by side and took the M2 and M4 tracks that the
horizontal wires cross on. With the VSS straps moved half a pitch from the VDD straps, each
column holds one rail's stacks, and the overflow at the end of global routing fell from 25
tracks to 8 (runs rse_lane-16 and rse_lane-17).

In the mirrored lanes the east edge becomes the west edge, which faces the spine there too, and
the pin heights are unchanged, so the spine sees the same pin order from both sides.

Port budgets
------------

Every lane input is captured in a register before any logic, and every lane output comes
straight from a register. On the other side of the edge the top drives each input from a spine
station register and captures each output in one, so each port path is one register to
register path cut in two at the lane edge. We give each side half of the period.

The top's side of an input path is the clock-to-output delay of the spine register, about
75 ps at the slow corner with the late derate, about 100 um of buffered wire across the spine
and along the lane edge, about 70 ps, and up to 30 ps of skew between the spine's registers and
the lane's. That is about 175 ps of the 468 ps that the top gets. The lane's side, from the pin
through the port buffer to a register within 100 um, needs about 120 ps including setup, of the
439 ps that remain after the setup uncertainty. Outputs are the mirror image. The earliest an
input can change is the fast-corner clock-to-output delay of a lightly loaded spine register,
34 ps, so the early input delay is 30 ps. Outputs have an early delay of 0, since the spine
register's hold is covered by the lane's own clock-to-output delay.

In shift mode the top's scan ports get 3 ns of the 10 ns period, and the lane's ports take the
same 3 ns on both sides. The early delays stay as in the functional mode, because hold does
not scale with the period.

=================== ================ ==================== ===================
Ports               Direction        Functional (ps)      Shift (ps)
=================== ================ ==================== ===================
All inputs          late, early      468, 30              3,000, 30
All outputs         late, early      468, 0               3,000, 0
=================== ================ ==================== ===================

The delays count from the mean clock arrival at the lane's registers (``at_mean_arrival``),
so they hold whatever insertion delay the lane's own tree has. They hold in both orientations,
because mirroring changes neither the distance from a pin to the spine nor the pin order.

Each input is driven by a BUFx4_ASAP7_75t_R, as the spine's repeaters are, and each output
drives 5 fF, about 20 um of spine wire and one repeater input. The timing views for the top are
written without the driving cell (the constraints skip it when ``rse_view_sdc`` is set),
because the view writer would count it into every arc.

Macro clock
-----------

Every SRAM input must hold 50 ps after the clock at every corner. The clock tree drives the
SRAMs' clock pins ahead of the registers, so that hold at their 1,464 inputs is met by skew and
not by buffers. The early branch takes that time from setup into the macros and gives it to the
paths out of them, which start from a 240 ps clock-to-output delay. Until the tree is built, the
functional constraints give the macro clock pins a latency of -60 ps, and the tree builder
turns that latency into skew (``-latency_as_skew``) and removes it. The offset is built in
cells, so it shrinks with the corner:

=============================== ===================== =====================
Routed lane (run rse_lane-11)   Slow corner           Fast corner
=============================== ===================== =====================
Register clock pins, mean       317 ps                174 ps
SRAM clock pins                 259 to 270 ps         143 to 153 ps
SRAM offset                     47 to 58 ps early     22 to 32 ps early
Worst hold at an SRAM input     +81 ps                +22 ps
Worst setup into an SRAM        +63 ps                +395 ps
=============================== ===================== =====================

No hold buffer stands before an SRAM input.

Hold repair
-----------

The tree and the repairs after it leave 881 hold buffers in the lane, 2.4% of its cells (run
rse_lane-11). Of these, 754 delay lane inputs on their way to the first register. An input's early budget
of 30 ps counts from a reference register whose clock path is derated early, while the
capturing register's is derated late, and that gap is a tenth of the 340 ps insertion delay at
the slow corner, so such an input needs some 20 ps of delay there.

The other 127 delay scan links between flops. A scan flop's QN drives the next flop's SI
directly. A link between two flops on one clock branch mostly holds by 20 ps or more, while a
link between the branches of two clock gates can miss by the skew between them. Inside each
band the stitching therefore finishes a clock gate's group before it moves to the next, which
cut the links between groups from 4,061 to about 200, and the hold buffers before scan inputs
from 1,608 to 155 (those on the scan_in ports included).

The repairs after the tree and after global routing aim at 8 ps of hold, since their
estimated parasitics read hold at the fast corner up to 5 ps better than the extracted routed
lane does. That was not always enough: in rse_lane-17 one bank queue register read -2.0 ps
once routed. The route stage therefore repairs hold again on the extracted wires, to 12 ps,
because flat timing reads hold inside a lane up to 6 ps worse than the lane alone. In
rse_lane-17 that took 72 buffers.

Power grid
----------

The lane's share of the static drop is 0.8% of the supply on each rail. The M5 straps, 0.12 um
wide, stand every 5.4 um for each rail, the VSS straps half a pitch from the VDD straps, and are
fed from the top along their whole length. A tag
macro is only 14.6 um wide, and with the regular straps alone its middle could lie 2.7 um from
the nearest one, so its supply ran that far along its own M4 bars, and it dropped 0.9%. Each
tag macro now has a strap pair over its middle, and the worst drop is 0.56% on VDD and 0.46%
on VSS, at a power of 58 mW in the bench's workload with the SRAMs' estimated 3.5 and 0.6 mW.
