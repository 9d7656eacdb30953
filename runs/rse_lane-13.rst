rse_lane-13: the lane on the 52% outline
=========================================

The lane was laid out again on the outline that the frozen netlist gives at 52% utilization,
108.108 by 179.280 um (19,382 um2, the limit's die area goal), down from 110.43 by 181.98 um.
The RTL is that of the freeze (b93b4f9). The aim was a floorplan that global routing clears
before detailed routing starts, since in run rse_lane-12 only the detailed router had cleared
1,328 tracks of overflow.

Cause
-----

The first layout on the smaller outline, with the old floorplan and the strips along the north
and south edges kept free of cells, left 1,269 tracks of overflow at global route and a setup
slack of -101 ps there. In rse_lane-12 most of the overflow (about 1,100 tracks) had lain in
those 5.4 um strips: the nets in the worst gcells were read-data bits of a data macro, going to
bit select cells that the placer had put in the strip under the macro, where only M2 and M4
cross::

  _09098_: g_bank[1].u_bank.u_data.u_macro/rd_out[8]@0.5,6.0 _49022_/A3@30.8,2.2 ...
  _09213_: g_bank[1].u_bank.u_data.u_macro/rd_out[123]@0.5,6.0 _49043_/B1@14.5,1.6 ...

With the strips empty, the overflow moved to the channel mouths. The nets there showed the next
cause: the pockets west of the channels, between each group and the park macro, open only onto
a mouth, and the placer had filled them with logic of other banks. The tag read data of bank 1
(south-west) went to compare cells 60 um away in the northern pocket::

  _09346_: g_bank[1].u_bank.u_tag.u_macro/rd_out[0]@19,51 _44594_/A@9,115 _44548_/A@9,115

With the pockets empty too, the overflow (1,103 tracks, none of them whole tracks short) lay in
columns 5.4 um apart across the middle band, one on each pair of M5 straps: horizontal M4 at
the supply via stacks, whose M3 and M4 pads stood off the routing tracks, one stack every
0.54 um along each strap.

Fix
---

Each trial ran from the floorplan to global route (four threads unless stated; the release
run uses eight, so figures move by a few tracks between the two). Overflow is the router's
last figure, in tracks; setup is the slow corner after the repair on global-route parasitics.

============================================================ ========== ============
Floorplan and settings                                       Overflow   Setup at GR
============================================================ ========== ============
rse_lane-12, old outline (110.43 x 181.98 um)                1,328      -9.0 ps
new outline, edge strips 2.7 um and free of cells (8 thr.)   1,269      -101.3 ps
the same, pins of both columns facing east, 18 um channel    4,294      -105.2 ps
no cells in the channel mouths, 22 um channel                2,446      -28.8 ps
no cells in the channel mouths, 20 um channel                1,927      -14.6 ps
strips and pockets free of cells (D)                         1,103      -2.0 ps
D with placement density 0.64                                1,139      -40.7 ps
D with a 22 um channel                                       1,758      -6.7 ps
D with the tag macros on the edge side of their banks        3,894      n/a
D with a reserve of 0.15 on M2 to M5                         109        -2.6 ps
D with 0.25 on M2 and 0.10 on M3 to M5 (I)                   57         +3.0 ps
I with the via stacks' pads on the tracks (J)                27         +18.0 ps
J with 0.20 on M2 (K)                                        14         +16.7 ps
J with straps every 6.48 um                                  28         -2.8 ps
K with 2.16 um between data and tag macro (M, 8 threads)     7          +6.4 ps
M with 100 rounds of rip-up and reroute                      7          +6.4 ps
M with 0.15 on M2                                            10         +3.6 ps
M with 3.24 um between data and tag macro                    29         +9.8 ps
============================================================ ========== ============

The layout kept is M (commit 0c4a31d): the strips and pockets hold no cells, the supply via
stacks have their pads on the tracks (``-ongrid``), each tag macro stands 2.16 um from its data
macro, so that the gap is a corridor into the middle band, and the router keeps 0.20 of M2 and
0.10 of M3 to M5 in reserve. M3 to M5 carry no cell pins, which is what the platform's 0.25
keeps tracks back for. Facing all pins east put both columns' traffic into the east strip,
and a cell-free mouth pushed the bank logic out into the middle band; both were worse.

Result
------

The router's last figure is 7 tracks, on 7 gcell edges, all on M2 and none a whole track short;
more rounds of rip-up and reroute did not move it::

  [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
  M2              266912        102037           38.23%             1 /  0 /  7
  M3              457099        207966           45.50%             0 /  0 /  0
  M4              332598        190245           57.20%             0 /  0 /  0
  M5              530222        154582           29.15%             0 /  0 /  0

Five of the seven lie at macro corners on the channels' east side (at 53.0 to 53.6 um, by the
south group's east data and tag macros, and at 86.1 to 86.6 um by the north group's east data
macro), one above a tag macro and one on a strap column. Global routing thus does not end free
of overflow, which the plan asks for; this stands in the pending list. Detailed routing ended
with no violation, as before.

The whole sign-off passed (``rse_lane-13.signoff.txt``)::

  SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=19382 ... setup_slack_ns=0.024308 hold_slack_ns=0.006158 ...

======================================== ================== ==================
Figure                                   rse_lane-12        rse_lane-13
======================================== ================== ==================
Outline                                  110.43 x 181.98 um 108.108 x 179.28 um
Die area                                 20,096 um2         19,382 um2
Overflow at global route (tracks)        1,328              7
Setup, slow, sign-off                    +21.0 ps           +24.3 ps
Hold, fast, sign-off                     +6.0 ps            +6.2 ps
Cells as placed                          36,895             34,725
Hold buffers (before SRAM inputs)        881 (0)            591 (0)
Utilization after routing                51.7%              53.6%
Static drop, VDD / VSS                   0.56% / 0.46%      0.60% / 0.70%
Power in the bench workload              57.7 mW            57.4 mW
Detailed route violations                0                  0
======================================== ================== ==================

The drop is higher because the strips and pockets put the clock buffers and registers closer
together; its worst point is a clock buffer at (89.96, 47.52) um, and it stays under the lane's
0.8% share. The SRAM clock branch comes 51 to 66 ps ahead of the register mean at the slow corner
(SRAMs 235.9 to 249.9 ps against 301.2 ps), and no hold buffer stands before an SRAM input.

Not checked: the design rule check ran on 40 of the die's 198 windows, as sign-off draws them.
SRAM figures rest on the kit's typical-only macro views and are estimates.
