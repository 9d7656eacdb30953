flat-03: flat timing, latency and scan shift on the release layouts
===================================================================

The project's checks across the levels ran on the top of rse_top-17 with the lanes of
rse_lane-12, in the clean checkout that built them: ``make flat-checks``, ``make flat-latency``,
``make scan-shift``, ``make top-drop`` and ``make bus-report``. The flat-netlist runs have
their own row in the run table (gate-03). Everything passes::

  flat func slow setup WNS +12.9 ps TNS 0.0 ps endpoints 109703
  flat func slow setup worst f1_wready -> g_port[1].u_wb_queue.u_data_gate.u_icg/ENA
  flat func fast hold WNS +2.6 ps TNS 0.0 ps endpoints 109703
  flat func fast hold worst lite_wdata[5] -> u_regs.write_data_q[5]$_DFFE_PP_/D
  lane 0: write-back latency 11 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 1: write-back latency 13 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 2: write-back latency 11 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  lane 3: write-back latency 13 cycles over 24 lines, snoop latency 3 cycles over 2 snoops
  scan_shift: PASS, 88 chains shift as traced
  drop VDD PASS: 0.59% (4.2 mV) at load_slew13635 (194.4540, 374.4900), limit 1.7%
  drop VSS PASS: 0.68% (4.8 mV) at load_slew13697 (196.3710, 374.7600), limit 1.7%

================= ============= ============= ============= =============
Mode and corner   Setup, 02     Setup, 03     Hold, 02      Hold, 03
================= ============= ============= ============= =============
func, slow        +14.4         +12.9         +20.2         +19.7
func, typical     +140.8        +141.5        +12.9         +13.2
func, fast        +197.4        +197.5        +2.4          +2.6
shift, slow       +6057.3       +6057.2       +20.1         +19.7
shift, typical    +6358.9       +6360.9       +13.5         +13.5
shift, fast       +6501.9       +6501.6       +6.0          +6.0
================= ============= ============= ============= =============

The lanes' registers are clocked 5 to 17 ps after the top's at the slow corner and 5 to 14 ps
at the fast one. The level figures: SLVT 7.5% in the top (4,942 of 65,664 cells) and 0% in the
lane, lane utilization 51.7% after routing. The bad-input cases of every check (``make
flat-refuses gate-refuses top-drop-refuses``) were run on the rse_top-16 layout in the same
checkout and each refused its input.
