rse_top-34: the 90% placement target, with late-path registers moved to LVT
===========================================================================

Trial rse_top-31 gave the top the lane's placement setting, a routability target of 90% of the
routing capacity. It took the crowd of port 1's input registers out of the spine's north-east
corner, and global routing ended 8 tracks over instead of 34 (rse_top-30 and rse_top-32). The
routed layout missed setup by 12.0 ps, though, at the enable of port 0's steering data clock
gate, which was already LVT.

Read in full, that path starts at ``g_port[0].u_port_in.beat_id[1]``, an RVT scan flop
(``SDFHx1_ASAP7_75t_R``), 94 ps from clock to output at the slow corner. Its only load is the
hold buffer ``hold20407`` (``BUFx6f``, 25 ps), which drives the chain's output inverter and
the repeater chain down the spine. The launch clock arrives at 425 ps and the gate's clock at
227 ps, since the gate stands at the root of its branch. The clock gate itself was already
LVT. The repairs never size or swap a scan flop, because the scan swap chooses them and
``SDF*`` is on the top's dont-use list.

Two ideas were tried on this placement, each in the route stage (a second checkout, commit
fa278f8 with the 90% target, lanes of rse_lane-20, six threads):

- The hold buffer was taken out of every path within 15 ps of setup, and hold was repaired
  again with setup kept in hand. Only ``hold20407`` qualified. Without it the flop drove the
  inverter and the wire by itself, and the routed setup fell to -93.9 ps before the repair
  and -71.2 ps after it. The hold buffer was the net's strong driver, not the cause, so this
  was dropped.
- A scan flop that starts a path within 15 ps of setup takes the LVT flavour of its cell, on
  the same footprint, so nothing is placed or routed again. Then hold is repaired at the ends
  that miss, with 15 ps of setup kept in hand (``tools/top_late_repair.tcl``). The first try
  read only each end's worst path. It moved ``beat_id[1]`` of both ports, and port 0's enable
  was then +8.9 ps from ``beat_id[2]``, whose paths came after more than 50 of
  ``beat_id[1]``'s. The search now reads up to 50 paths an end. It runs again after each
  repair, three times at most, and the repair also aims for 15 ps of setup. That version is
  commit 734cce2 (tools in ce278f3), and it gave this run.

The route hook moved the two beat registers (port 0 at -14.6 ps, port 1 at +7.6 ps), and the
repair after it left setup at +13.3 ps and hold at +25.0 ps. The run's results were copied into
the main build folder, and the final stage ran there.

=================================== ============== ==============
Figure (flow)                       rse_top-32     rse_top-34
=================================== ============== ==============
Overflow at the end of global route 34 tracks      8 tracks
Overflow by layer                   20 M2, 3 M3,   5 M2, 3 M6
                                    5 M4, 4 M6,
                                    2 M7
Setup at global routing, SS         -100.5 ps      -149.7 ps
Setup, SS (routed)                  +5.9 ps        +13.2 ps
Hold, FF (routed)                   +22.7 ps       +23.1 ps
Scan flops moved to LVT             0              2
Hold buffers                        16,297         18,031
Cells                               80,358         81,169
SLVT share of cells                 6.1%           7.1%
=================================== ============== ==============

The 8 tracks left lie on seven gcells where the fabric ports' wires from the pins over the
north lanes cross into the spine. Four are in the die's top gcell row at the lanes' inner edges
(x = 107.2 to 108.9 um and 198.4 to 198.9 um, y = 369.4 to 370.2 um), one of them 2 tracks
over. Two are just inside lane 0's inner edge (x = 108.3 to 108.9 um, y = 361.4 to 365.4 um),
where M6 is the only layer that runs east and west over a lane, 8 tracks a gcell, and one is
in lane 2's halo (x = 198.4 to 198.9 um, y = 368.8 to 369.4 um). None of the edges is a whole
track short, and detailed routing ended with no marker.

Trial rse_top-35 (a third checkout with the same changes) gave that crossing more room. The
north lanes stood almost 1 um further from the north edge (a north gap of 1.914 um once the
lane placement snapped them, against 0.954 um), the channel gave up the same height (8.688 um
against 9.648 um), and the die kept its size. Global routing then ended 16 tracks over on 14
edges (9 M2, 4 M4, 3 M6), at the same two corners and in the new strip itself: the strip drew
more of the wires to the corner. It was stopped after global routing and is not kept.

The whole sign-off (``rse_top-34.signoff.txt``, run without --record, so its record check
compared the figures with ``runs/signoff.csv`` and wrote none) ended::

  SIGNOFF OPEN rse_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Setup was +1.5 ps at the slow corner and hold +19.0 ps at the fast corner. DRC and LVS passed,
and power was 247.2 mW with the lanes. The drop stays open under the ``tool:`` row, at 2.79% on
VDD and 2.25% on VSS at the same points as in rse_top-32. The worst setup path was the same
one, from ``g_port[0].u_port_in.beat_id[1]`` (now LVT) to the steering data gate's enable.
Sign-off read it 11.7 ps slower than the flow did (+13.2 ps). Flat timing (flat-14) passes in
every mode and corner, at +1.4 ps on the same path and +11.6 ps of hold at the fast corner. The
lanes' registers are clocked 30.7 to 42.2 ps after the spine's at the slow corner (means). The
flat-netlist benches (gate-11) give write-back latencies of 11, 13, 11 and 13 cycles and a
snoop latency of 3 cycles, and all 88 scan chains (51,052 flops) shift as traced. The project's
drop check read 1.50% on VDD. Its VSS half ran on after the main build folder had been
switched to rse_top-36's database, so its figure is not counted for this run.

The margin of 1.5 ps at sign-off was too thin to keep. Run rse_top-36 therefore raises the
register move's margin to 25 ps and lets an LVT register that still falls within it take SLVT.
