rse_top-19: the top of release 1.0
==================================

This is the top that ``make signoff`` built from a clean checkout of commit 2e878c5, with the
lanes of rse_lane-15 (``runs/release-1.0.rst``). Against rse_top-18 it carries two changes: the
lanes' macro vias are back to the shared one-width pad, and the route stage gives a clock gate
whose enable the routed repair leaves short the LVT flavour of its cell. The flow moved both
write data gates::

  top route: 2 clock gates moved to LVT: {g_port\[0\].u_wb_queue.u_data_gate.u_icg} {g_port\[1\].u_wb_queue.u_data_gate.u_icg}

The design rule check now passes: no M4.W.3 marker is left over the lanes' macros, and the LVS
short of the merged via cells stays mended. The whole sign-off ends FAIL on one setup endpoint,
with the drop open under its ``tool:`` row (``rse_top-19.signoff.txt``)::

  FAIL  slack        35 of 36 items passed, 303 s
          fail setup/func/SS: -0.007073 ns (at least 0), f1_awready to g_port[1].u_wb_queue.u_data_gate.u_icg/ENA; 1 of 40408 endpoints miss, by 0.007073 ns in all
  OPEN  ir           0 of 2 items passed, 771 s
  PASS  drc          4 of 4 items passed
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL rse_top (not signed off): 28 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults

The miss
--------

Each port's write data bank sits behind one clock gate at the root of its branch. The gate's
clock arrives about 200 ps ahead of the registers' mean, from which the port budgets count, so
an enable that starts at a fabric ready input has about 180 ps for the input buffer, the enable
logic and the gate's own setup (65 ps for ICGx1 in RVT, 50 in LVT, 40 in SLVT at the slow
corner). In this layout the enable from ``f1_awready`` misses by 7.1 ps at the top alone, with
the gate already in LVT. Three measures of this kind were taken, each on its own cause: the
flow times the main clock's inputs 20 ps past their budget (rse_top-17), inputs that the repair
leaves without a buffer get a BUFx6f after it (rse_top-17), and short gates get the LVT flavour
(rse_top-18 and this run). A timing run of this database with both gates in SLVT read the
enable at +3.1 ps where the run with LVT read -3.3 ps, against sign-off's -7.1 ps, so SLVT alone
would not close it either. The miss stands in the pending list.

Figures
-------

=========================================== ===================== =====================
Figure                                      rse_top-18            rse_top-19
=========================================== ===================== =====================
Setup, func, SS (sign-off, top alone)       +6.1 ps               -7.1 ps (one endpoint)
Hold, FF                                    +2.6 ps               +5.7 ps (shift)
Design rule check (sampled windows)         644 M4.W.3 markers    clean (236 of 1,178)
Drop by sign-off, VDD / VSS                 2.85% / 2.19%         2.86% / 2.19%
Power with the lanes                        247.8 mW              247.8 mW
Cells as placed                             65,962                65,467
SLVT share                                  10.0%                 5.0%
Global route overflow (tracks)              110                   333
Die area                                    114,098 um2           114,098 um2
=========================================== ===================== =====================

Global routing left 333 tracks of overflow (93 on M6), none a whole track short, at the spine's
north corners and on M6 where the read data crosses the lanes' inner edges; detailed routing
ended with no violation. The design rule check ran on 236 of the die's 1,178 windows, as
sign-off draws them. SRAM and power figures rest on the kit's typical-only SRAM views and are
estimates.
