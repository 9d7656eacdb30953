flat-02: flat timing of the release layouts
===========================================

``make flat-checks`` timed the top of run rse_top-16 with the four lanes of run rse_lane-12 read
as netlists, in both modes at the three corners, each level extracted again at each corner by
OpenROAD's extractor and each lane instance given the lane's SPEF by its path. Every mode and
corner passes::

  flat func slow setup WNS +14.4 ps TNS 0.0 ps endpoints 109703
  flat func slow setup worst f1_wready -> g_port[1].u_wb_queue.u_data_gate.u_icg/ENA
  flat func slow setup out of lanes +32.8 ps u_lane0/u_result.out_error$_DFFE_PP_/QN -> u_table.drops[13]$_DFFE_PP_/D
  flat func fast hold WNS +2.4 ps TNS 0.0 ps endpoints 109703
  flat func fast hold worst lite_wdata[5] -> u_regs.write_data_q[5]$_DFFE_PP_/D
  flat func slow unconstrained endpoints 0

================= ============= ============= ============= =============
Mode and corner   Setup, 01     Setup, 02     Hold, 01      Hold, 02
================= ============= ============= ============= =============
func, slow        -2.9          +14.4         +17.1         +20.2
func, typical     +130.9        +140.8        +13.5         +12.9
func, fast        +189.3        +197.4        +5.1          +2.4
shift, slow       +6042.5       +6057.3       +17.1         +20.1
shift, typical    +6318.0       +6358.9       +13.5         +13.5
shift, fast       +6473.6       +6501.9       +5.0          +6.0
================= ============= ============= ============= =============

The ready inputs into the write-back queues' and fill arbiters' clock gate enables, which missed
in flat-01, now close with the 20 ps that the flow adds to the main clock's input budgets. Their
worst (``f1_wready``) reads +14.4 ps flat and +19.9 ps in sign-off's check of the top alone, the
difference being the later reference that the lanes' registers give the port budgets. The top's
own worst path at sign-off (+18.6 ps, from lane 0's ``out_error`` into the table's drop count)
reads +32.8 ps flat, where the lane's clock tree and output register are timed as built rather
through the view's arcs. The worst hold is an
AXI4-Lite write data input at the fast corner, +2.4 ps flat against +4.2 ps in sign-off's
check of the top alone.

Clock arrivals in ``func`` (``make flat-skew``), midway between early and late arrival:

========= ================ ================ ================ ================
Corner    Top registers    Lane registers   Lane macros      Lanes against top
========= ================ ================ ================ ================
slow      466 to 506 ps    474 to 511 ps    432 to 454 ps    +5.4 to +16.8 ps
fast      259 to 288 ps    268 to 299 ps    244 to 265 ps    +4.6 to +14.5 ps
========= ================ ================ ================ ================

The lanes now sit 5 to 17 ps after the top's registers, against 24 to 33 ps in flat-01. The
top's registers are clocked about 13 ps later than in flat-01 (466 to 506 ps at the slow
corner), while the lane clock pins are reached at much the same time (173 to 183 ps). The north
lanes still come about 10 ps after the south lanes. The level figures on the same layouts::

  level rse_top SLVT 4942 of 65666 cells, 7.5% (limit 28%), from the layout, 121538 fill and 4959 tap cells left out
  level rse_lane SLVT 0 of 36895 cells, 0.0% (limit 28%), from the layout, 43083 fill and 2647 tap cells left out
  level rse_lane utilization 51.7% (6025 of 11650 um2, cells and taps over the core less the macros; plan 52%)

Figures through the SRAM macros rest on their typical-only view and are estimates. Crosstalk is
not timed.
