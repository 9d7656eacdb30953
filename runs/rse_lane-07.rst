rse_lane-07: the bank channel at global route
=============================================

The first global route of the lane failed. The floorplan then had all four banks in two columns
facing one 14 um channel, walled in by the macros on both sides and by the die edge at the
north, so every wire into the channel had to leave through its south end::

  [WARNING GRT-1285] 1085 nets must cross the edge of the area from (33.1, 75.2) to (47.9, 182.0) um,
  but at these settings the router counts 580 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow came to 17,539 tracks, up to 686% of capacity in the gcells over the east column,
where wires tried to cross the macros on M2 and M4, which the macros block.

Cause
-----

A bank's macros put 584 pins on the channel, and each bank's lookups, results, the shared
256-bit fill data bus and the tag fill bus all have to reach logic outside it. Counted from the
placement, 1,700 nets crossed the channel's boundary. The channel also held about 7,100 other
cells, so the vertical tracks inside it were taken before the through traffic arrived.

Fix
---

We tried first to give the one channel more exits, then to split it:

=============================================== ================ ============ ==========
Floorplan                                       Overflow         Setup, slow  Result
                                                (tracks)         (global
                                                                 route)
=============================================== ================ ============ ==========
One 14 um channel, four banks                   17,539           n/a          failed
Same, 10.8 um corridors through the east column 7,966            n/a          failed
One 18 um channel with the corridors            3,647            -62.4 ps     routed
Two groups of two banks, 16 um channels         1,473            +2.1 ps      routed
Two groups, 20 um channels                      580              +6.7 ps      routed
Two groups, 22 um channels                      820              -30.5 ps     routed
Two groups, 20 um, placement density 0.56       659              +14.3 ps     routed
The same, groups 5.4 um off the edges           808              -2.4 ps      routed
=============================================== ================ ============ ==========

The layout kept is the last one. The banks stand in two groups, one against the north edge and
one against the south edge; in each the west bank is mirrored, so both face a 20 um channel
that opens onto the middle of the lane, where the decoders, line table and result logic are.
The park macro stands against the west edge between the groups, facing the middle. Standing
the groups 5.4 um off the die edges removed the overflow along the edges, where wires had
squeezed through the 0.54 um between the macros and the die boundary. The last 800 tracks are
spread over 782 gcell edges at the two channel mouths, none of them short of a whole track::

  [INFO GRT-9038] Overflow: 808 tracks on 786 gcell edges, 0 edges short of tracks.

Detailed routing of that layout finished in 47 seconds with no violation, and the lane timed
on extracted parasitics at +31.8 ps of setup at the slow corner. The global route is thus not
free of overflow, as we wanted it to be before detailed routing, but the detailed route closes.
Run-to-run differences of placement move the overflow between 580 and 1,100 tracks.
