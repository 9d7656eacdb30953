rse_top-13: port buffers, GDS and sign-off timing of the routed top
===================================================================

Sign-off's slack and electrical checks were first run on the layout of rse_top-12. Timing
passed (setup +15.2 ps, hold +0.4 ps), but the electrical check failed::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between: f0_wready, f1_rvalid, lite_wdata[4]

The placement's timing repair had already taken out these three input buffers, as buffers that
did not pay for themselves, so the placed netlist shows ``f0_wready`` driving an OA331 and an
inverter directly. The hook after the detailed route now finds every input whose loads are
not all buffers or inverters, puts a BUFx2 behind it and routes those nets again, after the
repair on extracted wires. It found exactly the three that sign-off named. The same hook now
also applies the dont-use list before that repair, since the detailed route step sets none and
the repair had taken eleven barred hold buffers (HB1xp67, HB2xp67).

The route again closed on the second router call, and the hook took 274 s. Flow figures on a
fresh extraction::

  top timing slow: setup wns 19.0 ps, tns 0.0 ps, hold wns 9.8 ps, tns 0.0 ps
  top timing fast: setup wns 199.3 ps, tns 0.0 ps, hold wns 2.7 ps, tns 0.0 ps
  top size: 65162 cells, 3420 SLVT (5.2%), 3305 hold buffers, cell area with taps 11669 um2

The final DEF and the GDS, with the lane's GDS merged in four times, are where sign-off expects
them. The merge found a GDS cell for every LEF cell but the lanes' SRAMs, which the kit ships
empty. The reserved-track check passes on the routed DEF (119,538 M7 wire shapes, 1,298 pin
shapes and 221,976 grid shapes). Sign-off's slack and electrical checks then passed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
          note: timed by the project's Liberty views as given, not flat: rse_lane

================= ============= ============ ============= ============
Mode and corner   Setup (ps)    Hold (ps)    Flow setup    Flow hold
================= ============= ============ ============= ============
func, slow        +14.6         +6.7         +19.0         +9.8
func, typical     +149.9        +4.2
func, fast        +206.0        +0.4         +199.3        +2.7
shift, slow       +6071.7       +7.3
shift, fast       +6487.9       +0.1
================= ============= ============ ============= ============

The worst setup paths are the clock gate enables fed by ready inputs (``f1_awready`` into the
write-back queue's data gate, +14.6 ps, and ``f1_arready`` into the fill arbiter's payload
gate, +15.8 ps). The worst hold paths are port 1's read data into its input registers
(``f1_rdata[265]``, +0.1 ps in shift at the fast corner), where the flow read +2.7 ps, so the
flow reads hold about 2.6 ps better than sign-off on these paths. There is no margin left on
them.

Not run here: the rest of sign-off (routing, drc, lvs, ir, power and the checks before
layout). The timing figures count the lanes by their views, not flat.
