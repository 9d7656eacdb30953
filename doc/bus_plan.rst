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

Every figure on this page comes from ``make bus-report`` on the routed top of run rse_top-48 with
the lanes of run rse_lane-23, both built from the RTL of commit c922d39, except the latency, which
comes from the flat-netlist testbench of run gate-18 on the same layouts. The report traces every
bit of every bus through the routed netlist and reads the routed wires of the DEF. It is a report
and judges nothing. Its output is ``build/bus/bus_report.txt``, with the track use at every cut in
``build/bus/bus_cuts.csv``, and the sums over buses on this page are added up from those two
files.

Buses
-----

A lane has 1,247 bus pins on its spine-facing edge. The four lanes' write-back buses together
carry 2,096 wires up the spine, and each read distribution carries 527 wires to each of its
two lanes.

================= =========================================== ================================== ============
Bus               From                                        To                                 Wires a lane
================= =========================================== ================================== ============
Read distribution R channel pins (``fN_rdata``, ``fN_ruser``) ``in_`` pins of the port's lanes   527
Write-back        ``out_`` pins                               W pins of the lane's port          524
Fill request      ``fill_`` pins                              AR pins of the lane's port         46
Line credits      read steering and write-back queue          ``in_credit``, ``out_credit``      2
Configuration     register block                              ``cfg_`` pins of all four lanes    139
Events            ``evt_`` pins and ``idle``                  completion unit                    9
Snoop             ``snp_`` pins, west edge                    table compare and back to the pins 90 pins
================= =========================================== ================================== ============

The read distribution is ``in_data``, ``in_tags``, ``in_entry``, ``in_fill_id``, ``in_valid``,
``in_fill``, ``in_error`` and ``in_locked``. The write-back bus is ``out_data``, ``out_tags``,
``out_entry``, ``out_valid``, ``out_changed`` and ``out_error``, and its AW address comes from the
table, not from the lane. The fill request counts ``fill_ready``, which runs the other way.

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
standard-cell rows of its own. The floorplan puts a soft placement blockage over each channel,
from the die edge to the lanes' inner edge. Without it the placer filled the channels with
station and port registers, and the clock tree grew two levels deeper to reach them. Repair
buffers can still be legalized on the channels' rows.

======================== =========== ============ =========== ===========
Station (data bits)      Spine north Spine middle Spine south In a channel
======================== =========== ============ =========== ===========
Port 0 down station      418         25           69          0
Port 1 down station      400         0            112         0
Port 0 up station        356         20           136         0
Port 1 up station        280         16           216         0
======================== =========== ============ =========== ===========

Both down stations lie mostly in the spine's north half (418 and 400 of their 512 flops), with 69
and 112 flops in the south half. The up stations lie mostly in the north half as well, port 0's
with 356 flops there and 136 in the south half, port 1's with 280 there and 216 in the south half.
The queue slots and the AW and W output registers of both ports lie in the spine's north half, tag
bits included, and so do the port input and allocation registers. The AR output registers lie
further south. Port 0's has all 42 of its address flops in the south half, and port 1's has 41
there and one in the north half. The ID and valid flops of both lie in the south half. The fill
stations sit in the spine's south half. None of these registers has a flop in a channel.

Latency
-------

A line's write-back latency runs from the R handshake at the pins to ``AWVALID`` at the pins, with
all lookups hitting and no contention. The stations above add the two cycles of the south lanes.
The flat-netlist testbench of run gate-18 runs the bench's latency test on the routed top with the
routed lane under every lane instance, 24 lines and two snoops in each lane.

==== ========== ==================== =============== =============== ========== ======
Lane Corner     Write-back, netlists Write-back, RTL Snoop, netlists Snoop, RTL Bounds
==== ========== ==================== =============== =============== ========== ======
0    north-west 11                   11              3               3          15, 6
1    south-west 13                   13              3               3          15, 6
2    north-east 11                   11              3               3          15, 6
3    south-east 13                   13              3               3          15, 6
==== ========== ==================== =============== =============== ========== ======

The 11 cycles of a north lane are the port input register, the allocation register, the lane's
input register, five cycles of the lane's pipeline up to its result register, the spine up to the
queue, the commit grant and the AW and W output register, as the specification's latency table has
them. A south lane adds the down and up stations. The snoop answer takes its three stations. When
no bank is asked for two rows, the south lanes keep two cycles of the write-back bound, and every
lane keeps three of the snoop bound, so a south lane could take one more station each way, and the
snoop path up to three. A line whose lookups ask one bank for several rows takes up to two cycles
more, so a south lane can reach the bound of 15. None has been added. The flat timing of run
flat-22 on these layouts has +3.9 ps of setup slack in the functional mode at the slow corner and
passes in every mode and corner. Its least hold slack is +3.3 ps at the fast corner, at
``f0_ruser[0]`` into port 0's input register, whose read data bits 461, 481 and 498 each have one
buffer from the hold ECO (the integration notes give the cause under Clocks).

Layers
------

The top routes M2 to M7. Signals reach a lane's pins on M4 at its spine-facing edge and run
along the spine on M3, M5 and the free M7 tracks. Over a lane the top may only use M6 and M7,
because the lane owns M1 to M5 beneath it.

================== ======= ======= ======= ======= ======= ======= =========
Bus (um)           M2      M3      M4      M5      M6      M7      Total
================== ======= ======= ======= ======= ======= ======= =========
Read, port 0       10,263  59,140  20,982  50,720  22,064  44,191  207,361
Read, port 1       9,662   59,351  19,345  49,981  21,886  44,319  204,545
Write-back, port 0 7,102   52,000  20,486  70,418  17,224  40,267  207,498
Write-back, port 1 7,844   54,384  24,590  70,992  18,252  39,165  215,226
Fill, both ports   2,239   9,527   7,564   17,700  12,809  17,311  67,149
Configuration      3,407   8,194   9,121   11,432  14,381  7,820   54,355
Snoop              3,051   3,638   10,026  4,527   9,591   4,511   35,344
All top nets       121,230 386,333 204,425 364,981 159,290 259,709 1,495,968
================== ======= ======= ======= ======= ======= ======= =========

The credits and events add about 6,400 um. The buses thus hold about 67% of the top's wire. A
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
Read           8,028 / 11,981   2,211 / 5,592    8,333 / 12,708   2,777 / 6,594
Write-back     304 / 694        677 / 2,029      141 / 300        513 / 1,361
Fill           2,981 / 1,269    104 / 269        2,837 / 1,286    51 / 173
Snoop          512 / 60         1,066 / 1,010
All top nets   16,742 / 15,511  4,247 / 9,355    16,495 / 16,684  3,617 / 8,974
============== ================ ================ ================ ================

Measured from a lane's spine-facing edge, 90% of the configuration wire over the lanes lies within
10 um on both M6 and M7. The write-back wire over the lanes lies mostly over the south lanes, and
90% of it lies within 15 um on both layers for both ports. For the read wire the figures are
55 um on M6 and 40 um on M7, and for the snoop wire 65 um and 40 um. The fill wire reaches
furthest, 85 um on M6 for port 0 and 80 um for port 1, because the AR pins lie over the outer part
of the north lanes.

The snoop bus was planned to cross the west lanes through their channel only. It does cross the
channel, on M4 (47 wires near the west edge) and M6 (36 wires), but the snoop registers lie in the
spine's south half beside lane 1. The input register has 39 of its 42 address flops there and 3 in
the middle, and the response and output registers lie there too. Most of the M4 wires and about
half of the M6 wires leave the channel over lane 1 and reach the spine on M6 and M7, 37 of them
across M6 at x = 106 um. At the spine end the channel still carries 18 snoop wires on M4 and 17 on
M6. The completion register of ``snp_done_addr`` is spread along the spine, with 18 of its 42
flops in the north half, 9 in the middle and 15 in the south half, and its output register has 15
flops in the north half, 13 in the middle and 14 in the south half. The path still takes three
cycles.

Tracks
------

The spine is 90 um wide. Its vertical tracks are 2,500 on M3, 1,634 on M5 that the power straps
leave free, and 938 free tracks on M7, so 5,072 in all. At some lines a power shape covers 128 of
the M3 tracks, which leaves 2,372. The report counts the wires that cross a horizontal line
across the spine every 2.5 um, on each layer. The plan expected about 3,900 wires at the spine's
north end. The table gives the busiest line of each layer. The busiest line over all three is at
y = 190 um, just north of the channels.

=============================== ======= ================ ===============
Cut                             Tracks  Used, all nets   Used by buses
=============================== ======= ================ ===============
Spine, M3, y = 145 um           2,372   1,432            954
Spine, M5, y = 307.5 um         1,634   1,259            1,092
Spine, M7, y = 297.5 um         938     732              584
Spine, all three, y = 190 um    5,072   3,327            2,383
=============================== ======= ================ ===============

The busiest line uses 66% of the spine's tracks, and the buses use 47% at that line. M7 is the
fullest layer at 78%, with 732 wires on its 938 free tracks at y = 297.5 um, and M5 follows at 77%,
with 1,259 wires on its 1,634 tracks at y = 307.5 um. Fewer wires reach the spine's north end than
the plan expected (2,471 at y = 365 um), because the port registers and write-back queues spread
over the spine's whole north half beside the north lanes' pins, and part of each read distribution
comes in over the north lane.

The lane columns and the channels have room to spare. The lines there are vertical lines across
a lane column, every 5 um, for the horizontal layers, and horizontal lines over the column for
M7. The table gives the busiest line of each region and layer.

================================== ======= ================ ===============
Cut                                Tracks  Used, all nets   Used by buses
================================== ======= ================ ===============
West column, M7, y = 370 um        1,136   304              219
East column, M7, y = 370 um        1,136   309              226
Over lane 0, M6, x = 106 um        2,816   802              710
Over lane 2, M6, x = 204.12 um     2,816   598              509
Over lane 1, M6, x = 106 um        2,817   389              378
Over lane 3, M6, x = 204.12 um     2,817   288              268
West channel, M2, x = 26 um        229     8                8
West channel, M4, x = 6 um         201     49               47
West channel, M6, x = 106 um       151     50               48
East channel, M2, x = 204.12 um    229     2                2
East channel, M4, x = 204.12 um    201     18               18
East channel, M6, x = 204.12 um    151     31               29
================================== ======= ================ ===============

The busiest line over a lane column uses 27% of its free M7 tracks. Both columns are busiest near
the north edge, where each port's pins over its north lane come in with read and fill wires. The
fullest channel layer is M6 in the west channel, with 50 of its 151 tracks used at the spine end,
22 by port 0's read distribution and 17 by the snoop bus. M4 there has 41 of its 201 tracks used
at the spine end, and near the west edge it carries 49 wires, 47 of them snoop wires. Of the buses
only the snoop bus uses M2 there, with at most 8 wires at a line. The east channel carries wires
only within 15 um of the lanes' inner edge, and on M2 only two, at the spine end.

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
simulation at zero delay, with one seed. All figures belong to run rse_top-48, and the report
must be run again whenever the top is routed again.
