rse_lane-14: soft blockages in the pockets, the lane's release layout
=====================================================================

CI ran sign-off's early check on the placed lane of rse_lane-13 and failed it::

  FAIL  placement    1 of 2 items passed, 4 s
          fail tapped_rows: 2.5181 % (at most 2), of the rows lie over 30 um from a tap, as a row at (0.54, 59.4)

The hard blockages over the two pockets beside the park macro took the tap cells out of the
pockets, but not the rows that run through them, so the west end of every pocket row lay more
than 30 um from a tap. Cutting those rows back to the pocket's edge was tried next and broke the
supply grid instead: the rails in the pocket rows are the only metal that ties the M5 straps
over the west column of macros to the rest of the grid, and the final report's connectivity
check cut them off::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 5 block pins.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The pockets now carry soft blockages. The rows keep their taps and rails, the placer keeps its
logic out, and the repair may still put a buffer there. The strips along the north and south
edges keep their hard blockages, since their rows lie wholly inside them and go with them. A
trial with soft blockages over the strips as well left 46 tracks of overflow and 1,085 hold
buffers, so it was not kept. The project's floorplan check had also counted a cell that only
touches a blockage as inside it (a rounding of 175.77 + 0.27 um); it now allows for that.

The layout was rebuilt from the floorplan at commit 6c9e9dc with eight threads. Global routing
ends as in rse_lane-13, with 7 tracks of overflow on 7 gcell edges, none a whole track short,
4 of them on M2::

  M2              265273        100864           38.02%             1 /  0 /  4
  M3              456806        211961           46.40%             0 /  1 /  1
  M4              332429        187650           56.45%             1 /  0 /  2

Detailed routing ended with no violation, the early check and the floorplan check pass, and the
whole sign-off passed (``rse_lane-14.signoff.txt``)::

  SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=19382 ... setup_slack_ns=0.034256 hold_slack_ns=0.006648 ...

======================================== ================== ==================
Figure                                   rse_lane-13        rse_lane-14
======================================== ================== ==================
Blockages over the pockets               hard               soft
Overflow at global route (tracks)        7                  7
Setup, slow, sign-off                    +24.3 ps           +34.3 ps
Hold, fast, sign-off                     +6.2 ps            +6.6 ps
Cells as placed                          34,725             36,563
Hold buffers (before SRAM inputs)        591 (0)            761 (0)
Utilization after routing                53.6%              55.1%
Static drop, VDD / VSS                   0.60% / 0.70%      0.61% / 0.56%
Power in the bench workload              57.4 mW            57.6 mW
Clock skew at the registers              n/a                34.9 ps
======================================== ================== ==================

Utilization is the routed cells and taps over the core less the macros. The project's level
script, which takes the core as the rows give it, leaves out the two 2.7 um strips and so reads a
higher share (56.6% in rse_lane-13). The SRAM clock branch comes 50 to 55 ps ahead of the
register mean at the slow corner (SRAMs 251.6 to 256.4 ps against 306.7 ps), and no hold buffer
stands before an SRAM input.

Not checked: the design rule check ran on 40 of the die's 198 windows, as sign-off draws them.
SRAM figures rest on the kit's typical-only macro views and are estimates. Global routing is
not free of overflow (pending row lane-grt-overflow).
