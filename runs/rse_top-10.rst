rse_top-10: clock tree and global route with the walked scan chains
===================================================================

Same RTL and floorplan as rse_top-08, with the three fixes of rse_top-09. The lane had just
been routed again from the current RTL, with three write-back credits, and its new views (same
abstract, new timing views) made synthesis run again: 48,241 cells. Placement moved little
(slow setup +51.4 ps, 60,075 cells). After the tree and after global routing::

  4_cts   top timing slow: setup wns 3.9 ps, tns 0.0 ps, hold wns 11.2 ps, tns 0.0 ps
          top timing fast: setup wns 199.5 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps
          top clock slow: registers 458.6 to 495.6 ps (mean 470.2), lane pins 183.9 to 192.3 ps
          top size: 64699 cells, 1805 SLVT (2.8%), 3037 hold buffers
  5_1_grt top timing slow: setup wns -33.9 ps, tns -77.4 ps, hold wns 7.1 ps, tns 0.0 ps
          top timing fast: setup wns 179.5 ps, tns 0.0 ps, hold wns 2.7 ps, tns 0.0 ps
          top size: 65148 cells, 3417 SLVT (5.2%), 3297 hold buffers

The tree has 1,268 buffers on 14 levels. Its largest slew at a register is 45 ps. Scan hold
buffers fell from 5,358 to 494, and the repair on global routes added 189 buffers instead of
32,632.

Global routing ends with 681 tracks over the adjusted capacity on 487 gcell edges, every one
with free tracks left, so nothing is short of real tracks. Nearly all of it lies in a 12 by
10 um patch at the north-east corner of the spine (x 190 to 202 um, y 366 to 376 um)::

  [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 130%
  near (201.8, 365.9) um

Port 1's input buffers and read-data registers are placed in the spine's east column right
below that corner (x 191 to 199 um, y 316 to 375 um), and the 512 read-data wires come in from
M7 pins over lane 2. They cross the write-data wires, which come down from the spine's north
pins towards the write-back queue. Port 0's side is the mirror image, but its buffers spread
over 302 to 375 um in y and its corner stays below capacity.

Six endpoints miss setup at the slow corner on global-route parasitics:

====================================================== ========= ==============================
Endpoint                                               Slack ps  Cause
====================================================== ========= ==============================
``g_port[1].u_fill_arbiter.u_payload_gate`` enable      -33.9    ``f1_arready`` to a clock
                                                                 gate's enable in its first
                                                                 cycle
``f1_araddr[25]``, ``f1_araddr[42]`` (outputs)           -23.1    detour round the corner
``scan_out[65]`` (spine chain output)                   -10.4    chain end far from its pin
``f0_awaddr[6]`` (output)                                -8.3    detour
``g_port[1].u_wb_queue.u_data_gate`` enable               0.0
====================================================== ========= ==============================

The worst path starts at the ``f1_arready`` pin over lane 2, passes four repeaters over
170 um to the fill arbiter and reaches an AND gate that drives the payload clock gate's
enable. The gate sits at the root of its branch, 235 ps ahead of the registers, so the input's
400 ps budget leaves about 200 ps for this path. This is RTL structure, which the interface
rule that every fabric input is captured in a flop before any logic would remove.

The detailed route was started on this result, since the overflow is within the tracks that
exist and the misses are within 4% of the period, and detailed routing reads setup better than
global routing does.
