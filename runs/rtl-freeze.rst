rtl-freeze: RTL frozen at b93b4f9
=================================

The RTL and the macro models were frozen at commit b93b4f9, the last commit that touched
``rtl/`` or ``models/``. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names it.

What the runs on the frozen RTL gave:

====================================== ================================ =======================
Item                                   Figure                           Run
====================================== ================================ =======================
Line coverage, lane                    100% (710 of 710)                rse_lane-12
Branch coverage, lane                  100% (274 of 274)                rse_lane-12
Line coverage, top                     99.76% (1,638 of 1,642)          coverage run at 540f806
Branch coverage, top                   99.41% (674 of 678)              coverage run at 540f806
Lane cells after synthesis             28,895                           rse_lane-12
Lane cells and taps as placed          33,954, 5,677 um2                rse_lane-11 placement
Lane outline at 52%                    108.108 by 179.280 um            derived below
Top outline that follows               308.216 by 370.200 um, 114,102 um2  derived below
====================================== ================================ =======================

The top lines left uncovered are the ``default`` arms of the entry state and lock state decodes
in the reservation table, which no reachable state takes. The two branches left uncovered
besides those arms are the saturation of the table's drop count at three (``one_more``) and the
``else`` arm of a read tracker's next-mark register (rse_read_trackers.sv, line 307). They are listed as they stand, with no exclusion. Coverage runs in CI from this
freeze on, at both levels, with the mutant check.

The outline follows the derivation in the lane outline and budgets document (section "Outline at
RTL freeze"): the placed cells and taps need 10,917 um2 of free core at 52%, the macros take
8,132 um2, and a lane 1.2 times as tall as the die is wide less the gaps, channel and spine
gives 108.108 by 179.280 um (19,382 um2). With 1.0 um gaps to the die edges, a 9.64 um channel
and a 90 um spine, the die is 308.216 by 370.200 um (1.201 tall to wide), 114,102 um2, which
is the figure proposed for a goal on ``die_area_um2``. The layouts keep the outline they were
built on (110.43 by 181.98 um, 312.876 by 375.570 um), which holds the routed lane at 51.7%.
