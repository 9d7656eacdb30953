rse_top-47: hold repair of the inputs as flat timing reads them
===============================================================

Flat timing of rse_top-46 (flat-20) missed hold at the fast corner by 2.1 ps at
``f0_rdata[498]`` into port 0's beat register. Flat timing counts the input budgets from the
mean arrival of all registers, and at the fast corner the lanes' registers are clocked up to
38 ps before the top's (flat-21: top registers 267.8 to 304.1 ps, lane 1 and lane 3 registers
228 to 255 ps), so that mean lies about 30 ps before the top's own. This run repeats rse_top-46
from its detailed route, with the route stage's hold repairs reading every input 20 ps earlier
(``set_input_delay -min -20``) and the constraints set back afterwards.

=================================== ================ ================
Figure                              rse_top-46       rse_top-47
=================================== ================ ================
Cells, as placed (flow)             96,522           93,082
Hold buffers (flow)                 18,283           14,843
Setup, SS, flow (routed)            +27.8 ps         +28.4 ps
Hold, FF, flow (routed)             +9.5 ps          +8.3 ps
Setup, SS, sign-off                 +37.4 ps         +37.6 ps
Hold, FF, sign-off                  +6.2 ps          +5.2 ps
Hold, FF, flat timing               -2.1 ps          -2.6 ps
Drop, own check (VDD / VSS)         (not run)        1.54% / 0.98%
=================================== ================ ================

The repair saw 9,011 ends short of hold with the earlier inputs and stopped at -2.5 ps in that
view, and since it takes only the ends that miss, ``f0_rdata[498]`` kept the same five buffers
and reads -2.6 ps flat (flat-21). That miss is a row of ``signoff/pending``. Every other mode
and corner of flat timing passes.

The first whole sign-off with ``--record`` ran at commit 81e747d, with the second whole run of
rse_lane-23 in place, so the lane's GDS and power were accepted (``rse_top-47a.signoff.txt``).
The drop's ``tool:`` row had been taken out on the figure of rse_top-46, which left the lanes'
power out, and the run failed on the drop alone::

    FAIL  ir           0 of 2 items passed, 1409 s
            fail drop/VDD: 2.8393 % (at most 1.7), 19.9 mV at u_lane2 (250.952, 279.576)
            fail drop/VSS: 2.2923 % (at most 1.7), 16 mV at u_lane1 (53.072, 90.648)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rse_top (not signed off): 28 passed; failed: ir

The row and the project's spread-current check went back, and the whole sign-off was run again
at commit aeb8c58 (``rse_top-47.signoff.txt``)::

    OPEN  ir           0 of 2 items passed, 1631 s
    SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir

Setup is +37.6 ps and hold +5.2 ps, as in the first run. Power is 256.1 mW with each lane at the
58.4 mW of its own run. The project's check reads 1.54% on VDD and 0.98% on VSS and still
refuses a supply fed at one bump (97.24%). The flat-netlist latency and scan shift runs pass
(gate-17), and the hand-off views were made at commit 81e747d.
