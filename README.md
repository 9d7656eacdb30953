# Quassia-RSE

Quassia-RSE is the capability revocation sweep engine of a capability-enabled server
processor. After software frees heap memory and marks the freed 16-byte granules in a shadow
bitmap, the engine reads a programmed range of pages over two AXI4 512-bit ports, finds every
stored capability whose base lies in a freed granule, clears its tag and writes back only the
lines that changed. A 32-entry reservation table watches the coherence directory's snoops so
that a write-back never lands on a store made while the engine held the line.

The block is built in ASAP7 at 1.067 GHz (937 ps) as four mirrored lane partitions
(`rse_lane`, each with nine SRAM macros) at the corners of a top level (`rse_top`) whose central
spine holds the page streamer, the reservation table, the write-back queues and the registers.
The die is 308.232 by 370.170 um.

<img src="doc/images/rse_top_routed.png" width="320" alt="rse_top routed: the spine's wiring between the four lanes, which stand at the corners">

**Release 1.0** is commit 2e878c5, built from a clean checkout and run through sign-off with `make signoff`
(`runs/release-1.0.rst`). The block is **not signed off**. The lane passes its whole sign-off (SIGNOFF PASS). The top's sign-off ends SIGNOFF FAIL on one setup endpoint, the enable of port 1's write data clock gate from `f1_awready`, which misses by 7.1 ps, and its static drop stays open under a `tool:` row of `signoff/pending`, where sign-off's analysis draws each lane's whole current at one node. With the setup miss entered in `signoff/pending`, the top's sign-off of the same database reads SIGNOFF OPEN (open: ir, slack). Flat timing misses on the same two clock gate enables; the flat-netlist latency and scan shift runs, the spread-current drop check and every other own check pass.

## Since the release

The work after release 1.0 (commits 8271eaa to 912e8ed, records `runs/rse_top-20.rst` and
`runs/rse_lane-16.rst`) closes the top's setup miss at its cause: the fabric ports' data clock
gates are split by location into copies of 24 registers in the SLVT gate, and placement sees
their clock pins early until the tree is built. The lane is routed again after its repairs and
passes its whole sign-off (rse_lane-16: setup +33.4 ps, hold +6.5 ps, 25 tracks of global route
overflow against 56). On those lanes the top's whole sign-off (rse_top-21, `runs/rse_top-21.signoff.txt`) reads
SIGNOFF OPEN with 28 checks passed and only the drop open under its `tool:` row (2.86% VDD,
2.19% VSS by sign-off's lumped-lane analysis): setup +33.8 ps, hold +7.9 ps, DRC and LVS pass.
The project's spread-current drop check has not been run on this layout. Flat timing on rse_top-21 passes in every mode and corner
(flat-07: setup +27.7 ps, hold +6.5 ps). Global routing still ends with overflow at both levels
(lane 25, top 51 tracks), listed in `signoff/pending`. The table below still gives the release.

## Targets and results

Every figure comes from the release build of commit 2e878c5: the lane is run rse_lane-15, the top
run rse_top-19, flat timing and level figures run flat-05 and the flat-netlist benches run
gate-05 (records in `runs/`, the run table in `runs/runs.csv`). Bench figures come from the
sign-off runs of the same build. SRAM figures rest on the kit's typical-only macro views, so
they are estimates.

| target (specification) | limit | lane (`rse_lane`, rse_lane-15) | top (`rse_top`, rse_top-19) | flat (top with four lanes) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS**, 29 checks | **FAIL**: 28 pass, slack fails on one endpoint, ir open under a `tool:` row | |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +34.2 ps | **-7.1 ps**, `f1_awready` into a clock gate enable, 1 of 40,408 endpoints | **-14.9 ps** (same path; -5.9 ps on `f0_wready`), flat-05 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +6.2 ps at FF | +5.7 ps at FF, shift | +6.2 ps at FF, flat-05 |
| shift mode, 10 ns | >= 0 | met | +6.14 ns setup | +6.1 ns setup, flat-05 |
| port budgets (fabric 400 ps, snoop 500 ps, AXI4-Lite 800 ps) | met | partition budgets met | met but the one input above | see setup |
| die area (locked goal) | lane <= 19,382 um2, top <= 114,102 um2 | 19,382 um2 (108.108 x 179.280 um) | 114,098 um2 (308.232 x 370.170 um) | |
| SLVT share | <= 28% | 0% (flat-05) | 5.0% (flat-05) | |
| lane utilization at RTL freeze | 52% | 52% outline; 54.6% of the core less the macros after routing | | |
| channel between lanes | <= 10 um | | 9.648 um (floorplan check) | |
| reserved M7 tracks | no top shape | | clear on the routed top | |
| static IR drop | 0.8% lane, 1.7% top, 2.5% in all | 0.56% VDD, 0.50% VSS | own check 1.60% VDD, 0.93% VSS (flat-05); sign-off's lumped-lane analysis 2.86%, 2.19% | 2.16% VDD, 1.43% VSS (sum of the levels) |
| global route overflow | none before detailed routing | 20 tracks, none a whole track short | 333 tracks, none a whole track short | |
| throughput | >= 1.95 lines per cycle | | 1.984 (bench workload) | |
| fabric read to write-back latency | <= 15 cycles | | 13 (bench latency run, RTL) | 11, 13, 11, 13 for lanes 0 to 3 (gate-05) |
| snoop to response latency | <= 6 cycles | | 3 (bench latency run, RTL) | 3 in every lane (gate-05) |
| scan chains | <= 1,000 flops, every chain shifts | 16 chains of 504 or 505 | 24 chains of 783 | 88 chains, 51,052 flops, all shift (gate-05) |
| cells (locked plan) | <= 58,000 lane, 96,000 top | 28,895 synthesized, 36,105 placed | 48,083 synthesized, 65,467 placed | 209,887 placed |
| power, sustained workload | | 57.7 mW | 247.8 mW with the lanes | |

## Status

RTL is frozen at commit b93b4f9 (`runs/rtl-freeze.rst`), with coverage of 100% of lines and
branches in the lane and 99.76% and 99.41% in the top. Both levels are laid out on the outline
that the frozen netlist gives at 52% utilization and meet their die area goals; the top's GDS
holds the four lanes merged; the hand-off views are built by `make handoff` with a manifest;
the bus plan is in `doc/bus_plan.rst` and the integration notes in `doc/integration.rst`.

Closed: the lane's whole sign-off; the die area goals and the corrected planned sizes; the
merge of the lanes into the top's GDS, which now passes design rule check and LVS;
flat latency and scan shift; the drop by the project's spread-current check; hold everywhere.

Open (each is a row of `signoff/pending` with its figure and cause):

- One setup endpoint of the top: the enable of port 1's write data clock gate from
  `f1_awready` misses by 7.1 ps at the slow corner (rse_top-19), and by 14.9 ps flat, where the
  same gate of port 0 also misses by 5.9 ps (flat-05). The gate stands at the root of its branch,
  about 200 ps ahead of the registers from whose mean the port budget counts. An input margin in
  the flow, a buffer on every bare input and an LVT gate have not closed it.
- The top's static drop by sign-off's analysis, 2.86% VDD and 2.19% VSS against the top's 1.7%
  share: the analysis draws each lane's whole current (83 mA) at one node of a strap near the
  lane's centre. `make top-drop` (scripts/top_drop.tcl) analyses the same layout and power with
  each lane's current spread along its straps and reads 1.60% and 0.93%; beside that node it
  reads 0.77%. This own check stands in until the analysis can take a block's current as spread.
- Global routing leaves overflow that detailed routing clears: 20 tracks in the lane (from
  1,269 on this outline before the floorplan work, `runs/rse_lane-13.rst`) and 333 in the top,
  none of them a whole track short.
- Sign-off's design rule check runs on a sample of windows (lane 40 of 198, top 236 of 1,178).
- With every line changed the engine sweeps only about 0.27 lines per cycle, because a full
  table turns beats into single-line re-reads; no target binds this case. The sustained rate
  of 1.95 depends on the fabric returning page bursts back to back (1.87 with beats of
  different IDs interleaved at random in the bench).
- The capability decode reads the stored fields as they are. A processor that stores
  capabilities XORed with the null capability's encoding would need that XOR undone first.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, bus plan, review table, protocol models, outline and budgets |
| `rtl/` | SystemVerilog, one module per file: `rse_top.sv` and the spine units in `rtl/top/`, `rse_lane.sv` and its units in `rtl/lane/`, wrappers in `rtl/common/` |
| `models/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench and reference model (twelve runs) |
| `tests/` | unit benches (lane, registers, top smoke test), the four-state reset check, the gate-level runs on the flat netlist (`tests/gate/`), bad-input cases for the project's own checks |
| `model/` | Murphi models of the replay protocol (`make model`, outside CI) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts of each level, make includes `lane.mk`, `top.mk`, `flat.mk` (flat timing, level figures), `bus.mk` (bus report), `handoff.mk` (hand-off views) and `sizes.mk` (cells by unit) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, reserved M7 tracks, channels, reset four-state check, flat timing and clock arrivals, level figures, the top's drop with spread lane current, bus report) and the CI step runner |
| `signoff/` | sign-off configuration of each level, the locked limits (copied unchanged), the generated bump sites and the pending list |
| `designs/` | design descriptions read by sign-off |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Yosys, Python 3, and the team's synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
Build outputs go to `build/`, which may be a link to a cache folder.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both levels, the lane through
global placement with the floorplan check and an equivalence proof of the placed netlist
against the RTL, the early sign-off of both levels, the top's synthesis, the four-state reset
check, and a bad-input case of the floorplan check. CI passed 10 of 10 steps on clean checkouts of commit 2301fb2 (658 s) and 88414c7 (882 s, with a sign-off run beside it). Other targets:

| target | what it does |
|---|---|
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-final`, `make top-final` | a level through clock tree, routing, GDS and (for the lane) its timing views and abstract |
| `make signoff` | both levels rebuilt to GDS, sign-off of the lane and then of the top, then the own checks (outside CI) |
| `make own-checks` | flat timing, clock arrivals and level figures (`flow/flat.mk`), the flat-netlist latency bench and scan shift simulation (`tests/gate.mk`), the top's drop with spread lane current, the bus report, and each of these refusing a bad input |
| `make handoff LANE_RUN=rse_lane-N TOP_RUN=rse_top-N` | the hand-off views of both levels and their manifest in `build/handoff` (after `make signoff`) |
| `make unit-sizes` | cells and registers of each lane and spine unit from a synthesis that keeps the units |
| `make model` | the Murphi models (installs the model checker) |
