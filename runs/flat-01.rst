flat-01: first flat timing of the top with its lanes
====================================================

We timed the routed top (``rse_top.final.v`` of 18:04) with its four lanes read as netlists
(``rse_lane.final.v`` of 16:37), in both modes at the three corners, one session each, by
``make flat-timing``. Both final layouts were extracted again at each corner, and each lane
instance took the lane's SPEF by its path. The lane's extraction came out exactly as
sign-off's own, apart from the date line. The platform's rules hold one process model, so the
three corners' files of a level are the same. We did not use the flow's own SPEF, because the
router's extractor read the lane's nets with about 13% more capacitance (median over all
nets). Sign-off's top SPEF in the build folder belonged to the layout before rse_top-14, and
the reader check refused it (126 pins not in the netlist). Setup misses at the slow corner in
``func``, and everything else passes::

  flat func slow setup WNS -2.9 ps TNS -3.6 ps endpoints 109704
  flat func slow setup worst f1_awready -> g_port[1].u_wb_queue.u_data_gate.u_icg/ENA
  flat func slow setup within lanes +20.5 ps u_lane3/g_decoder[0].u_decoder.stage1_base_top[1]$_DFFE_PP_/QN -> ...
  flat func slow setup out of lanes +54.9 ps u_lane2/u_result.out_entry[0]$_DFFE_PP_/QN -> u_table.drops[59]$_DFFE_PP_/D
  flat func fast hold into lanes +11.2 ps g_port[0].u_steering.line_data_n[464]$_DFF_P_/QN -> u_lane0/beat_data[464]$_DFF_P_/D
  flat func slow unconstrained endpoints 0

The two failing ends are the clock gate enables of port 1's write-back queue (-2.9 ps, from
``f1_awready``) and fill arbiter (-0.8 ps, from ``f1_arready``). They are the same paths that
bind the top alone, where sign-off reads +14.5 ps. The cause is the port budget's reference.
Port delays count from the mean clock arrival at the registers, and the flat design has the
lanes' 32,296 registers beside the top's 18,792. The lanes' registers are clocked 24 to 33 ps
after the top's at the slow corner, so the mean moves 17.4 ps later. The input's clock network
delay in the path above is 517.7 ps, while the register that sign-off took as reference for the
top alone reads 500.3 ps here::

                      517.7  517.7   clock network delay (propagated)
                      400.0  917.7 ^ input external delay
  ...
                      -64.7 1107.9   library setup time
                              -2.9   slack (VIOLATED)

The fix belongs to the top's clock tree, which is not changed here. Its lane clock pins should
come about 28 ps earlier, so that the lanes' registers meet the top's. That would also narrow
the 50 to 58 ps between the two levels' registers at the slow corner. Adding 3 ps to the two
enable paths would close this run alone, but would leave the same offset for every port.

================= =============== ============= =============== =============
Mode and corner   Setup, top      Setup, flat   Hold, top       Hold, flat
================= =============== ============= =============== =============
func, slow        +14.5           -2.9          +9.7            +17.1
func, typical     +149.6          +130.9        +11.3           +13.5
func, fast        +206.3          +189.3        +4.2            +5.1
shift, slow       +6071.7         +6042.5       +10.1           +17.1
shift, typical    +6338.9         +6318.0       +10.8           +13.5
shift, fast       +6487.9         +6473.6       +3.7            +5.0
================= =============== ============= =============== =============

The "top" columns are sign-off's slack check of the same layout, with the lanes timed by their
views. Slack is in ps, and TNS is zero except in ``func`` at the slow corner. Paths that stay
inside a lane read as in the lane's own sign-off (setup +20.5 ps against +21.0 at the slow
corner, hold +6.0 ps against +6.0 at the fast one). Paths that start or end at an SRAM macro
pass by at least 21.8 ps (hold into the tag macro's write data at the fast corner), and these
figures are estimates, since the macros have a typical view only, derated by 10% at every
corner.

Clock arrivals from ``make flat-skew`` in ``func`` are given below, midway between early and late
arrival. The ``shift`` figures are the same.

========= ================ ================ ================ ================
Corner    Top registers    Lane registers   Lane macros      Lanes against top
========= ================ ================ ================ ================
slow      451 to 493 ps    475 to 509 ps    433 to 452 ps    +24.1 to +32.5 ps
fast      243 to 279 ps    268 to 297 ps    245 to 264 ps    +20.4 to +28.3 ps
========= ================ ================ ================ ================

The lanes' clock pins arrive at 181.0 ps (lane 0, slow), so a lane's own tree takes about 316 ps
to its registers, as in the lane's sign-off. The north lanes (0 and 2) come about 8 ps after the
south lanes (1 and 3). The macros lead their lane's registers by 52 ps, against the 60 ps
planned.

The level figures (``make level-figures`` and ``make level-figures-synth``)::

  level rse_top SLVT 3420 of 65261 cells, 5.2% (limit 28%), from the layout, 122463 fill and 4959 tap cells left out
  level rse_lane SLVT 0 of 36895 cells, 0.0% (limit 28%), from the layout, 43083 fill and 2647 tap cells left out
  level rse_lane utilization 51.7% (6025 of 11650 um2, cells and taps over the core less the macros; plan 52%)
  level rse_lane SLVT 0 of 28895 cells, 0.0% (limit 28%), from the netlist, 0 fill and 0 tap cells left out
  level rse_lane utilization 48.0% (4596 of 9575 um2, cells over the core less the macros and their halos; plan 52%)

The last two lines take the lane's current synthesized netlist, not one of an RTL freeze, and
count no taps, which are not placed yet. ``make flat-refuses`` shows each script refusing a bad
input. The timing refused a lane SPEF with one net renamed (a reader message for each of the
four instances) and constraints without output delays (1,443 unconstrained endpoints). The
clock report refused a top netlist without ``u_lane3``, the extraction a lane DEF cut off in
its nets, and the level figures a lane with every third cell swapped to SLVT (33.3%).

One ``func`` slow session was repeated in OpenSTA's own timer, before the script reported the
paths across the lanes' edges. It read -2.8 ps setup, +17.1 ps hold and 109,684 endpoints, 20
fewer than the router's timer, and took 5.5 minutes against 10 s. The router's timer counts 21
full-adder outputs that drive nothing (``CON`` of five top and four lane cells) as endpoints,
and OpenSTA's timer counts the AXI4-Lite clock gate's clock pin, which the router's does not.
With the crossing reports added, OpenSTA's timer stopped with a segmentation fault after the
first line, so the router's timer is the only one that runs the script as it stands. Removing
the ``when`` conditions from the clock gate's Liberty arcs changed no figure of the router's
timer in either mode at the slow corner, nor OpenSTA's setup line. Crosstalk is not timed, as in
sign-off.
