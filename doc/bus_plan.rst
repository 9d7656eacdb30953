Bus plan
========

The spine carries every long bus of the top. Each fabric port's read data enters at the north
edge, passes the port input register and the allocation register, and runs down the spine to
the ``in_`` pins of the port's two lanes. Each lane's results run back up from its ``out_`` pins
to the write-back queue of its port and leave through the AW and W output register at the north
edge. Fill requests go up the same way to the AR output register, the register block feeds every
lane's configuration, and the snoop port on the west edge reaches the reservation table through
the channel between lanes 0 and 1. Flow control across the spine uses credits, so the stations
on the read and write-back buses have no ready signal and each costs one cycle. Fill requests
keep a valid and ready handshake through holding registers.

The north lanes take their lines straight from the allocation register and report straight to
their queue. The south lanes sit at the far end of the spine, so each of their buses has one
station more: a down station for the lines, an up station for the results, a fill station for
the fill requests, and one register for the line credit, the events and ``idle``. The
write-back credit to a south lane has no station, because three credits cover a six-cycle round
trip only without one (Quassia-RSE specification, Credits and the R and B channels).

Every figure on this page comes from ``make bus-report`` on the routed top of run rse_top-42
(commit 30a5ae9) with the lanes of run rse_lane-20 (commit 1623785), except the latency, which
comes from the flat-netlist testbench of run gate-13 on the same layouts. The report traces every
bit of every bus through the routed netlist and reads the routed wires of the DEF. It is a report
and judges nothing. Its output is ``build/bus/bus_report.txt``, with the track use at every cut
in ``build/bus/bus_cuts.csv``, and the sums over buses on this page are added up from those two
files.

Buses
-----

A lane has 1,246 bus pins on its spine-facing edge. The four lanes' write-back buses together
carry 2,096 wires up the spine, and each read distribution carries 526 wires to each of its
two lanes.

================= =========================================== ================================== ============
Bus               From                                        To                                 Wires a lane
================= =========================================== ================================== ============
Read distribution R channel pins (``fN_rdata``, ``fN_ruser``) ``in_`` pins of the port's lanes   526
Write-back        ``out_`` pins                               W pins of the lane's port          524
Fill request      ``fill_`` pins                              AR pins of the lane's port         46
Line credits      read steering and write-back queue          ``in_credit``, ``out_credit``      2
Configuration     register block                              ``cfg_`` pins of all four lanes    139
Events            ``evt_`` pins and ``idle``                  completion unit                    9
Snoop             ``snp_`` pins, west edge                    table compare and back to the pins 90 pins
================= =========================================== ================================== ============

The read distribution is ``in_data``, ``in_tags``, ``in_entry``, ``in_fill_id``, ``in_valid``,
``in_fill`` and ``in_error``. The write-back bus is ``out_data``, ``out_tags``, ``out_entry``,
``out_valid``, ``out_changed`` and ``out_error``, and its AW address comes from the table, not
from the lane. The fill request counts ``fill_ready``, which runs the other way.

Stations
--------

We count the flops that a bit passes between the two ends of its bus. The lane's own input and
result registers are not counted. The report traces each bit of each lane separately through the
routed netlist, and every bit of a bus has the same count, equal to the RTL's.

========================= ===== ===== ==========================================================
Bus                       North South Registers, in signal order
========================= ===== ===== ==========================================================
Read distribution         2     3     port input register (``u_port_in``), allocation register
                                      (``u_steering``), down station (``u_down_station``, south)
Write-back                2     3     up station (``u_up_station``, south), queue slot
                                      (``u_wb_queue``), AW and W output register
Fill request              2     3     fill station (``u_fill_station``, south), fill holding
                                      register (``g_fill``), AR output register
``in_credit``, events     0     1     event register (``events_q``, south)
``out_credit``            0     0
Configuration             0     0
Snoop, ``snp_addr``       3     3     input register (``compare_line``), response register,
                                      output register
Snoop, ``snp_done``       2     2     completion register, output register (both in ``u_snoop``)
========================= ===== ===== ==========================================================

The placer did not keep the south stations halfway down the spine. The table gives where the
flops of the data bits ended up. The spine's north half lies beside the north lanes, its middle
faces the channels, and a channel is the 9.65 um gap between a north and a south lane, which has
standard-cell rows of its own.

======================== =========== ============ =========== ===========
Station (data bits)      Spine north Spine middle Spine south In a channel
======================== =========== ============ =========== ===========
Port 0 down station      272         12           31          197
Port 1 down station      282         0            130         100
Port 0 up station        106         62           283         61
Port 1 up station        161         0            322         29
======================== =========== ============ =========== ===========

Port 0's down station is split between the spine's north half (272 of 512 flops) and the west
channel (197). Port 1's lies mostly in the north half (282), with 130 flops in the south half and
100 in the east channel. The up stations lie mostly in the south half, and 61 and 29 of their
flops sit in the channels. The queue slots and the AW and W output registers of both ports lie in
the spine's north half. So do the port input and allocation registers, apart from a few data
flops in the channels (9 and 4 of port 0's, 5 and 4 of port 1's). Port 0's AR output register
lies in the north half too, except its valid flop, which sits in the spine's middle. Port 1's AR
output register sits in the east channel (41 of its 42 address flops and both ID flops), with
one address flop and the valid flop in the south half. The fill stations sit in the spine's
south half.

Latency
-------

A line's write-back latency runs from the R handshake at the pins to ``AWVALID`` at the pins,
with all lookups hitting and no contention. The stations above add the two cycles of the south
lanes. The flat-netlist testbench of run gate-13 runs the bench's latency test on the routed top
with the routed lane under every lane instance, 24 lines and two snoops in each lane.

==== ========== ==================== =============== =============== ========== ======
Lane Corner     Write-back, netlists Write-back, RTL Snoop, netlists Snoop, RTL Bounds
==== ========== ==================== =============== =============== ========== ======
0    north-west 11                   11              3               3          15, 6
1    south-west 13                   13              3               3          15, 6
2    north-east 11                   11              3               3          15, 6
3    south-east 13                   13              3               3          15, 6
==== ========== ==================== =============== =============== ========== ======

The 11 cycles of a north lane are the port input register, the allocation register, the lane's
input register, five cycles of the lane's pipeline up to its result register, the spine up to
the queue, the commit grant and the AW and W output register, as the specification's latency
table has them. A south lane adds the down and up stations. The snoop answer takes its three
stations. The south lanes keep two cycles of the write-back bound and every lane three of the
snoop bound, so a south lane could take one more station each way, and the snoop path up to
three. None has been added. Sign-off's slack check of rse_top-42 passed all 36 items, and the
flat timing of run flat-16 on these layouts passes in every mode and corner, with +3.3 ps of
setup slack in the functional mode at the slow corner and +2.2 ps of hold slack in the functional
mode at the fast corner (+1.8 ps in shift mode).

Layers
------

The top routes M2 to M7. Signals reach a lane's pins on M4 at its spine-facing edge and run
along the spine on M3, M5 and the free M7 tracks. Over a lane the top may only use M6 and M7,
because the lane owns M1 to M5 beneath it.

================== ======= ======= ======= ======= ======= ======= =========
Bus (um)           M2      M3      M4      M5      M6      M7      Total
================== ======= ======= ======= ======= ======= ======= =========
Read, port 0       7,787   51,282  15,987  45,514  26,573  56,531  203,673
Read, port 1       8,561   56,429  16,185  49,449  21,149  47,058  198,832
Write-back, port 0 7,788   43,779  23,445  70,147  19,220  42,075  206,454
Write-back, port 1 7,288   46,284  22,913  69,772  17,309  38,664  202,230
Fill, both ports   3,597   11,039  9,582   12,614  12,658  12,233  61,722
Configuration      3,817   6,669   8,948   13,315  13,622  7,172   53,543
Snoop              3,040   4,580   8,176   3,983   8,438   3,219   31,436
All top nets       107,417 340,317 189,919 343,917 162,691 271,382 1,415,643
================== ======= ======= ======= ======= ======= ======= =========

The credits and events add about 6,200 um. The buses thus hold about 68% of the top's wire. A
bus's length includes every branch of the repeater trees on it, so a configuration bit counts
its whole fan-out to four lanes.

Feedthroughs
------------

Each fabric port has 299 pins over its north lane, at most one on each pair of free M7 tracks
(``rdata[511:341]``, ``rid``, ``rresp``, ``ruser``, AR, AW and B). The other 868, the handshakes,
``rdata[340:0]`` and the W channel, sit over the port's half of the spine on M3, M5 and M7. The
upper read data and the fill address therefore run over the north lanes by design. They come down
on M7 from the north edge and turn onto M6 towards the spine.

============== ================ ================ ================ ================
Bus, M6 / M7   Lane 0 (um)      Lane 1 (um)      Lane 2 (um)      Lane 3 (um)
============== ================ ================ ================ ================
Read           11,318 / 19,165  5,041 / 12,129   8,870 / 14,160   2,758 / 7,587
Write-back     990 / 1,066      2,838 / 4,352    691 / 389        1,293 / 2,028
Fill           2,323 / 523                       4,229 / 2,809    690 / 1,182
Snoop                           2,850 / 944
All top nets   19,408 / 22,375  11,040 / 17,830  18,743 / 19,419  4,967 / 11,437
============== ================ ================ ================ ================

Measured from a lane's spine-facing edge, 90% of the configuration wire over the lanes lies
within 15 um on M6 and 10 um on M7. The write-back wire over the lanes lies mostly over the south
lanes, and 90% of it lies within 55 um on M6 and 50 um on M7 for port 0 and within 40 um on both
for port 1. For the read wire the figures are 55 um on M6 and 40 to 45 um on M7, and for the
snoop wire 70 um and 65 um. The fill wire reaches furthest, 75 to 80 um on M6, because the AR
pins lie over the outer part of the north lanes.

The snoop bus was planned to cross the west lanes through their channel only. It does cross the
channel, on M4 (56 wires near the west edge) and M6 (28 wires), but the snoop unit was placed in
the spine's south half beside lane 1 (in rse_top-34's placement report its cells' median lay
about 35 um below the channel), and its input, response and output registers all lie there. So
its wires leave the channel over lane 1 and reach the spine on M6 and M7, 70 of them across M6
at x = 101 um. The completion register of ``snp_done_addr`` lies in the spine's south half as
well (all 42 flops), while its output register sits mostly in the west channel (29 of 42 flops).
The path still takes three cycles.

Tracks
------

The spine is 90 um wide. Its vertical tracks are 2,500 on M3, 1,634 on M5 that the power straps
leave free, and 938 free tracks on M7, so 5,072 in all. At some lines a power shape covers 128 of
the M3 tracks, which leaves 2,372. The report counts the wires that cross a horizontal line
across the spine every 2.5 um, on each layer. The plan expected about 3,900 wires at the spine's
north end. The table gives the busiest line of each layer. The busiest line over all three is at
y = 312.5 um, in the north half.

=============================== ======= ================ ===============
Cut                             Tracks  Used, all nets   Used by buses
=============================== ======= ================ ===============
Spine, M3, y = 147.5 um         2,500   1,236            881
Spine, M5, y = 320 um           1,634   1,221            1,078
Spine, M7, y = 285 um           938     699              541
Spine, all three, y = 312.5 um  5,072   3,070            2,459
=============================== ======= ================ ===============

At most 61% of the spine's tracks are used at any line, and the buses use 48% at that line. M5
and M7 are the fullest layers at 75%, with 1,221 wires on the 1,634 tracks of M5 at y = 320 um
and 699 wires on the 938 free tracks of M7 at y = 285 um. Fewer wires reach
the spine's north end than the plan expected (2,412 at y = 365 um), because the port registers
and write-back queues spread over the spine's whole north half beside the north lanes' pins, and
part of each read distribution comes in over the north lane.

The lane columns and the channels have room to spare. The lines there are vertical lines across
a lane column, every 5 um, for the horizontal layers, and horizontal lines over the column for
M7. The table gives the busiest line of each region and layer.

================================== ======= ================ ===============
Cut                                Tracks  Used, all nets   Used by buses
================================== ======= ================ ===============
West column, M7, y = 180 um        1,136   328              322
East column, M7, y = 370 um        1,136   306              224
Over lane 0, M6, x = 106 um        2,816   749              662
Over lane 2, M6, x = 204.12 um     2,816   594              515
Over lane 1, M6, x = 106 um        2,817   614              598
Over lane 3, M6, x = 204.12 um     2,817   331              323
West channel, M2, x = 91 um        229     34               26
West channel, M4, x = 76 um        201     91               90
West channel, M6, x = 71 um        150     63               54
East channel, M2, x = 204.12 um    229     31               20
East channel, M4, x = 204.12 um    201     91               73
East channel, M6, x = 204.12 um    151     50               33
================================== ======= ================ ===============

No line over a lane column uses more than 29% of its free M7 tracks. The east column is busiest
at the north edge, where port 1's pins over lane 2 come in, and the west column at y = 180 um,
at the top of lane 1 just below the channel, where it carries read, write-back and snoop wires.
M4 is the fullest channel layer, with 91 of its 201 tracks used in either channel. No top shape
sits on a reserved M7 track. The reserved-track check read the same routed DEF and passed on
1,606 reserved tracks, with 946 pin, 92,219 wire and 136,512 supply shapes on M7 checked and no
instance shapes (run rse_top-42).

What the figures leave out
--------------------------

A crossing is a wire shape that crosses the line, so a net that crosses a line twice counts
twice. The supply is the layer's tracks in the region less those that a power shape covers at
the line, and M7 counts only the free tracks, since the top's M7 grid leaves out the reserved
ones. Cell pins and vias are not taken off, so the M3 supply in the spine is somewhat
optimistic. A wire's length is the long side of its shape less its width, and vias are not
counted. Between two stations the report follows one path for each bit, so logic that a bit
passes on its way (the queue's slot select, for example) counts only on that path. The lanes'
own wiring is not included.

The report does not compare the station counts with the RTL by itself. This page does, from the
RTL of ``rse_top`` and its station modules. The latency figures are from a functional
simulation at zero delay, with one seed. All figures belong to run rse_top-42, and the report
must be run again whenever the top is routed again.
