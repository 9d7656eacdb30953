rse_top-48: hold ECO on the routed top for flat timing's short inputs
=====================================================================

Flat timing of rse_top-47 with the lanes of rse_lane-23 (flat-21) missed hold at the fast
corner at one input, ``f0_rdata[498]`` into port 0's beat register, by 2.6 ps in the functional
mode and 2.0 ps in shift mode. Two more inputs of the same register bank were close behind it
(``f0_rdata[481]`` at +0.2 ps and ``f0_rdata[461]`` at +1.7 ps). Flat timing counts the input
budgets from the mean clock arrival of every register, and at the fast corner the lanes'
registers pull that mean about 30 ps ahead of the top's own (flat-21: top registers 267.8 to
304.1 ps, lanes 1 and 3 at 228 to 255 ps). Port 0's read data registers are clocked near the
late end of the top's range, so their inputs need the most delay. The top alone reads these
three ends 17 to 21 ps above zero, and the route stage's hold repair takes only ends that miss,
so it left them.

Fix: a scripted ECO stage on the routed database (``flow/top/eco_hold.tcl``), run as a flow
variant of its own after the route stage, from which the final database, netlist, parasitics
and GDS are then made. It puts one BUFx2 ahead of the data pin of each of the three registers,
with every other cell locked, reroutes incrementally and fails on any routing marker. The three
ends are named in the script with the flat-21 figures that chose them. Everything before the
detailed route is that of rse_top-47.

The stage's own report, on extracted wires (``build/rse_top/logs/asap7/rse_top/eco``)::

    hold eco before: g_port[0].u_port_in.beat_data[498]$_DFF_P_/D hold 17.4 ps (fast), setup 237.0 ps (slow)
    hold eco after: g_port[0].u_port_in.beat_data[498]$_DFF_P_/D hold 50.4 ps (fast), setup 163.5 ps (slow)
    hold eco after: setup wns 21.2 ps (slow), hold wns 8.3 ps (fast), 24.1 ps (slow)

The router ended with no violation, and the ECO with the final steps took about two minutes.

=================================== ================ ================
Figure                              rse_top-47       rse_top-48
=================================== ================ ================
Hold, FF, flat timing (func)        -2.6 ps          +3.3 ps
Hold, FF, flat timing (shift)       -2.0 ps          +3.9 ps
Setup, SS, flat timing              +3.9 ps          +3.9 ps
Three ECO ends, flat hold at FF     -2.6 to +1.7 ps  above +15.7 ps
=================================== ================ ================

Flat timing (flat-22) now passes in every mode and corner. Its worst hold is
``f0_ruser[0]`` into port 0's beat register at +3.3 ps, an end the ECO did not touch. The
flat-netlist latency and scan shift runs (gate-18) pass: write-back latency 11, 13, 11 and 13
cycles for lanes 0 to 3, snoop latency 3 cycles, and 88 chains with 53,287 flops shift as
traced.

Sign-off ran twice on this layout with ``--record``. The first run at commit 1704f9e
(``rse_top-48a.signoff.txt``) and the second at commit 5a3cf2c, after the lane's third whole run
with the bench cases of ``bench-04.rst`` (``rse_top-48.signoff.txt``), read the same::

    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.8393 % (at most 1.7), 19.9 mV at u_lane2 (250.952, 279.576) [open: tool: ...]
            fail drop/VSS: 2.2923 % (at most 1.7), 16 mV at u_lane1 (53.072, 90.648) [open: tool: ...]
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir

Setup is +37.6 ps and hold +5.2 ps, as on rse_top-47, since the ECO's ends were not the top's
worst. Power is 256.1 mW. The drop is the figure of rse_top-47 to the last digit, and a run of
the ir check alone on rse_top-47 at the start of this work gave it too, so sign-off's analysis
still draws each lane's current at one node and the row stays. The project's spread-current
check reads 1.54% on VDD and 0.98% on VSS and refuses a supply fed at one bump (97.24%). In the
second run top mutant 14 is killed and 1 and 22 survive. The hand-off views were made at commit
5a3cf2c.

A third whole run at commit 72b5da2 (``rse_top-48b.signoff.txt``), with the bench holding the
locked read's stall to the bound with ``K`` (``bench-05.rst``), reads the same: SIGNOFF OPEN with
28 checks passed, open only on ir (2.8393% and 2.2923% again), top mutants 1 and 22 surviving, and
the recorded figures unchanged.
