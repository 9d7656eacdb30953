rse_lane-06: hold repair after the clock tree
=============================================

This run added the clock tree stage proper: the tree is built with its SRAM branch early, the
lane constraints are read again on the built tree so that the port budgets count from its mean
arrival, and setup and hold are repaired at the slow and fast corners together. It was made on
the floorplan of run rse_lane-04 (one bank channel), which later failed global routing (run
rse_lane-07), but its findings about the tree and hold carry over.

The first repair, with a hold margin of 10 ps, added 3,382 hold buffers::

  [INFO RSZ-0046] Found 3064 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3382 hold buffers.

None of them sat before an SRAM input. A hold probe on the tree before any repair showed where
they went:

================================= ============ ============ ============================
Endpoints with hold slack below   Slow         Fast         Worst
10 ps, before repair
================================= ============ ============ ============================
Scan inputs (SI)                  15           2,659        -25.0 ps (slow, from a port)
Data inputs (D)                   423          377          -21.5 ps (slow, from a port)
SRAM inputs                       0            0            +27.2 ps (fast)
================================= ============ ============ ============================

Cause
-----

Two causes add up. At the fast corner most scan links hold by 0 to 10 ps, because a scan flop's
QN drives the next flop's SI directly and the 8 ps hold uncertainty takes most of the clock to
output delay. At the slow corner the inputs captured straight into a flop miss by up to 21 ps,
because their 30 ps early input delay counts from a reference register whose clock path gets
the early derate while the capturing flop's gets the late one, a gap of a tenth of the 334 ps
insertion delay.

The count of buffers, though, came mostly from the repair itself. The router's hold repair
also pads ends that meet the margin narrowly, and with 2,500 scan links between 0 and 10 ps it
padded nearly all of them. Lowering the margin alone did not help much:

======================================= ========== ============== ====================
Hold repair                             Ends fixed Hold buffers   Hold WNS slow / fast
======================================= ========== ============== ====================
Margin 10 ps                            3,064      3,382          +13.7 / +9.9 ps
Margin 4 ps                             1,199      3,263          +13.7 / +7.7 ps
Margin 2 ps                             758        2,486          +13.7 / +6.0 ps
Margin 2 ps, ends that miss only        758        983            +2.6 / +2.3 ps
======================================= ========== ============== ====================

Fix
---

The hold repair is now kept to the ends that miss its margin (the tool option is set in the
tools folder), which is what OpenROAD's own repair does. Setup after the tree read +28.1 ps at
the slow corner with placement parasitics.

Two flow faults were found on the way. The clock tree step reads ``3_place.odb``, which the flow
copies from the detailed placement before the post-placement timing repair, so that repair had
been lost; the repaired placement now takes its place. And the flow makefile reran nothing when
the macro or power grid script changed, since neither was a hook of its stage; both are now.

The early SRAM branch does its job. The SRAM clock pins arrive 274 to 285 ps against a register
mean of 334 ps at the slow corner, and 152 to 164 ps against 184 ps at the fast corner, and the
worst SRAM input holds by 27 ps at the fast corner with no buffer. Not done here: routing, and a
check of hold on extracted parasitics (run rse_lane-08).
