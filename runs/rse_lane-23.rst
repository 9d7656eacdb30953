rse_lane-23: the lane after the second round of RTL repairs
===========================================================

The repairs of ``runs/bench-03.rst`` changed the lane's fill buffer, result stage and bank
queues. The floorplan, pin plan, grid and flow settings are those of rse_lane-22, and the RTL
is that of commit c922d39 (later commits change no RTL, constraint or flow file).

The first layout of the new RTL gave every bank queue ``DECODERS`` + 4 entries at two
decoders too. That cost 368 flops and about 2,200 cells, the lane's placement slack fell from
+32.5 ps to +3.1 ps, and global routing ended with 739 tracks of overflow at -76.4 ps. At two
decoders the four-entry queue gives the same rates in both lane rate cases (0.500 lines per
cycle), so the deeper queue now applies from three decoders on only. A second layout, with that
queue and before the fill buffer's last change, read -140.4 ps and 151 tracks at global routing,
worst on the new path from ``locked_slot`` into the fill buffer's ``locked_seen``, and was
stopped in detailed routing at -10.0 ps.
This run, with the fill buffer's last change, reads:

=================================== ============== ==============
Figure                              rse_lane-22    rse_lane-23
=================================== ============== ==============
Cells, synthesized                  29,920         31,259
Cells, as placed                    37,396         39,217
Hold buffers                        891            880
Utilization, core less macros       56.1%          57.5%
Setup, SS, placement (flow)         +32.5 ps       +19.0 ps
Overflow at the end of global route 10 tracks      42 tracks
Setup, SS, flow (routed)            +0.7 ps        -2.8 ps
Setup, SS, sign-off                 +9.8 ps        +3.8 ps
Hold, FF, sign-off                  +10.7 ps       +11.2 ps
Power, sustained workload           58.4 mW        58.4 mW
Static drop, sign-off               0.51%          0.66%
=================================== ============== ==============

The worst path at sign-off's slow corner runs inside bank 2, from ``result_hit`` to
``result_lookup``, where the bank holds a miss of the locked line in its result register while
a fill slot holds that line's beat. Global routing read -128.9 ps before the route stage's
repairs, on the same kind of path, and its 42 tracks of overflow lie mostly where the 10 of
rse_lane-22 lay, at the west mouth of the south-east slot and at that tag macro's upper corner
(x = 53.0 to 54.7 um, y = 49.6 to 61.6 um), with the rest along the south edge of the bank
channel west of it (y = 47.9 to 49.6 um) and near x = 83 to 87 um. Detailed routing ended with
no violation.

The whole sign-off with ``--record`` ran at commit cbd498c and reads SIGNOFF PASS with 28 checks
(``rse_lane-23.signoff.txt``)::

    PASS  slack        36 of 36 items passed, 182 s
    PASS  bench        15 of 15 items passed, 648 s
    PASS  ir           2 of 2 items passed, 967 s
    PASS  mutants      2 of 2 items passed, 986 s
    SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its first run, at commit e7c19db, failed the bench on three runs (``commit_race``,
``snoop_tracker``, ``hot_line``) that passed in the project simulator. The bench's directory model
chose a store's value with a conditional operator whose third operand was a function call, and
sign-off's simulator gave an all-zero value there, so the hot line held no capability and was
never written back. The model now uses an if, and the three runs pass in both simulators.

The drop is 0.42% on VDD and 0.66% on VSS against the lane's 0.8% share, from 0.51% in
rse_lane-22. The mutant check passes with five survivors, four of them in logic of the locked line or
the fill answer order: 14 (``rse_fill_buffer.sv`` line 426, the fewest-waiters choice), 27
(``rse_result.sv`` line 141), 90 (``rse_miss_queue.sv`` line 113, a parked capability's revoke bit), 92 (``rse_result.sv`` line
173) and 97 (``rse_lane.sv`` line 530, survivor 96 of rse_lane-22). No test catches them yet.

Not run: further floorplan trials against the overflow, which stays a row of
``signoff/pending``.
