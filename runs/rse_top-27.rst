rse_top-27: a thinner port band (trial, not kept)
=================================================

rse_top-26's layout failed the project's spread-current drop check at 3.02% on VDD and 3.09%
on VSS, on the north lanes' straps next to the spine, where the port band of rse_top-22 had
removed every via stack in the north 40 um. This trial, in a second checkout on top of commit
5fde89d, kept a stack on every fourth M6 row in the band (every second one elsewhere) and
narrowed the band to the straps within 5.4 um of the spine. These settings were not committed.

=================================== ============== ==============
Figure                              rse_top-26     rse_top-27
=================================== ============== ==============
Overflow at the end of global route 4 tracks       15 tracks
Setup, SS (flow, routed)            +6.1 ps        -13.3 ps
Hold, FF (flow, routed)             +8.6 ps        +22.9 ps
=================================== ============== ==============

The placement came out differently, and the routed top missed setup on port 1's steering data
gate again (``g_port[1].u_steering.u_data_gate``, -13.3 ps after the route stage's repairs),
the path that rse_top-22 had met only at -10.2 ps. There was no time in this session for its
sign-off or for the drop check, so the layout of record stays rse_top-26, with its drop miss,
and the trial's settings are the starting point for the next run.
