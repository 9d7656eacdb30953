rse_lane-22: the lane after the RTL repairs
===========================================

The RTL repairs of ``runs/bench-02.rst`` changed the lane in five places: the decode undoes the
in-memory XOR, a failed fill slot takes no new misses, a miss that finds no fill slot is
bounced back to the decoders instead of holding its bank, the locked line (new pin
``in_locked``) goes first for fill slots, re-decodes and write-back credits, and write-back
credits otherwise go in rotation. The pools and bank ports now follow ``DECODERS``, which leaves
the lane at two decoders as it was. The floorplan, the grid, the flow settings and the outline
are those of rse_lane-20; ``in_locked`` joined the lane's pin order and its input constraints.

The new logic added about 1,000 cells, and the first global routing (before ``in_locked`` was
constrained) read -80.5 ps at the slow corner, on paths from the bank result registers through
the fill buffer's join-or-bounce decision into the line table and the answer engine, with a
launch clock 62 ps later than the capture clock. The route stage's repairs closed them:

=================================== ============== ==============
Figure                              rse_lane-20    rse_lane-22
=================================== ============== ==============
Cells, synthesized                  28,895         29,920
Cells, as placed                    35,951         37,396
Hold buffers                        712            891
Utilization, core less macros       54.5%          56.1%
Overflow at the end of global route 9 tracks       10 tracks
Setup, SS, flow (routed)            +16.8 ps       +0.7 ps
Setup, SS, sign-off                 +24.0 ps       +9.8 ps
Hold, FF, sign-off                  +11.0 ps       +10.7 ps
Power, sustained workload           57.4 mW        58.4 mW
Static drop, sign-off               0.52%          0.51%
=================================== ============== ==============

The worst path of the routed lane at sign-off's corner runs from
``g_bank[3].u_bank.result_lookup`` through the bounce decision into ``u_line_table.line``. The
ten tracks of overflow lie where they lay before, at the west mouth of the south-east slot
(x = 53.6 to 54.2 um, y = 49.6 to 52.4 um) and at that tag macro's upper corner (x = 53.0 to
54.2 um, y = 57.6 to 58.7 um); detailed routing ended with no violation.

The whole sign-off with ``--record`` first ran at commit c290fe0 and read SIGNOFF PASS with 28
checks, with two mutant survivors in the new locked-line logic. The testbench then gained a case
that catches the first (``snoop_tracker``), and the lane's assertions a longer reset wait (see
``rse_top-44.rst``), and the whole sign-off ran again at commit 4f8bedd on the same layout,
rebuilt with the same figures (``rse_lane-22.signoff.txt``)::

    PASS  mutants      2 of 2 items passed, 766 s
            note: survivor 96 (control): rtl/rse_lane.sv:523: 'locked_slot_valid && slot_line[locked_slot].caps[w].state == CAP_LOOKUP' stuck at 0 in 'locked_reserve <= 1'b1;', in the logic of locked_reserve
    SIGNOFF PASS rse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Survivor 96 removes the locked line's fill slot reserve for its word 2 only. The new cases of
``snoop_tracker`` did not provoke a case where another line's miss arrives while a fill slot
is free and the locked line waits on word 2 alone, so no test catches it yet.

The setup slack of +9.8 ps is the thinnest the lane has signed off with. Sign-off's design rule
check ran on 40 of 198 windows.
