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

The work after release 1.0 closed the top's setup miss at its cause, by splitting the fabric
ports' data clock gates by location (`runs/rse_top-20.rst`), and then took on the global route
overflow of both levels. In the lane the VSS supply straps now stand half a pitch from the VDD
straps, so that the stacks of only one rail stand in each column, and the route stage repairs
hold once more on the extracted wires (`runs/rse_lane-17.rst`, `runs/rse_lane-18.rst`). In the
top the lanes' straps carry no via stacks where the fabric ports' wires cross them on M6 near the
north edge (`runs/rse_top-22.rst`), but that raised the drop next to the spine, so those straps
now get one stack per M8 bar (`runs/rse_top-28.rst`), except the innermost strap of each rail in
the north 15 um (`runs/rse_top-29.rst`). The lane's placer aims at 90% of the routing capacity
(`runs/rse_lane-20.rst`). The route stage repairs with the inputs timed as flat timing counts
them (`runs/rse_top-25.rst`, `runs/rse_top-26.rst`, `runs/rse_top-28.rst`), and moves a clock
gate within 15 ps of its enable setup to the LVT flavour, because sign-off's extraction reads
those paths about 10 ps slower (`runs/rse_top-32.rst`). The top's placer now aims at 90% of the
routing capacity too, which took the crowd of port 1's input registers out of the spine's
north-east corner, and the route stage moves a scan flop that starts a path within 25 ps of
setup to a faster flavour (`runs/rse_top-34.rst`, `runs/rse_top-36.rst`). Each fabric port now
puts 868 of its 1,167 pins over the spine and only 299 over its north lane, because every wire
from a pin over a lane crosses the lane's inner edge on M6 and those crossings had filled the
edge near the north (`runs/rse_top-42.rst`). A soft blockage keeps logic out of the channels
between the lanes, where the placer had put 557 registers and the clock tree had grown two
levels to reach them (`runs/rse_top-43.rst`). The current layouts are rse_lane-20 (commit
1623785) and rse_top-43 (commit 56ad3d7).

The block is **not signed off**. The lane passes its whole sign-off (rse_lane-20, SIGNOFF PASS, `runs/rse_lane-20.signoff.txt`, and again on the same layout rebuilt from commit 30a5ae9). The top's whole sign-off of rse_top-43 (`runs/rse_top-43.signoff.txt`) reads SIGNOFF OPEN with 28 checks passed: setup +40.6 ps, hold +18.0 ps, DRC and LVS pass. Its drop stays open under a `tool:` row of `signoff/pending`, where sign-off's analysis draws each lane's whole current at one node (run once more on rse_top-43 with the same figures). The project's spread-current drop check passes at 1.50% on VDD and 0.96% on VSS. Flat timing passes in every mode and corner (flat-17), and the flat-netlist latency and scan shift runs pass (gate-14). Global routing of the top ends with no overflow. The lane's still ends with 9 tracks, which detailed routing clears.

## Targets and results

Lane figures come from run rse_lane-20, top figures from run rse_top-43 with those lanes, flat
timing and level figures from run flat-17 and the flat-netlist benches from run gate-14 (records
in `runs/`, the run table in `runs/runs.csv`). Bench figures come from the sign-off runs. SRAM
figures rest on the kit's typical-only macro views, so they are estimates. The release's own
figures are in `runs/release-1.0.rst`.

| target (specification) | limit | lane (`rse_lane`, rse_lane-20) | top (`rse_top`, rse_top-43) | flat (top with four lanes) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks | **OPEN**: 28 pass, ir open under a `tool:` row | |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +24.0 ps | +40.6 ps (func, SS) | +23.6 ps (flat-17) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +11.0 ps at FF | +18.0 ps at FF | +11.6 ps at FF (flat-17) |
| shift mode, 10 ns | >= 0 | met | met | +6.0 ns setup (flat-17) |
| port budgets (fabric 400 ps, snoop 500 ps, AXI4-Lite 800 ps) | met | partition budgets met | met (slack above) | see setup |
| die area (locked goal) | lane <= 19,382 um2, top <= 114,102 um2 | 19,382 um2 (108.108 x 179.280 um) | 114,098 um2 (308.232 x 370.170 um) | |
| SLVT share | <= 28% | 0% (flat-17) | 7.3% (flat-17) | |
| lane utilization at RTL freeze | 52% | 52% outline; 57.5% of the core less the macros after routing (flat-17) | | |
| channel between lanes | <= 10 um | | 9.648 um (floorplan check) | |
| reserved M7 tracks | no top shape | | clear on the routed top | |
| static IR drop | 0.8% lane, 1.7% top, 2.5% in all | 0.52% VDD, 0.51% VSS | own check 1.50% VDD, 0.96% VSS; **sign-off's lumped-lane analysis 2.79%, 2.25%** (`tool:` row) | 2.02% VDD, 1.47% VSS (sum of the levels' own figures) |
| global route overflow | none before detailed routing | **9 tracks**, none a whole track short | none | |
| throughput | >= 1.95 lines per cycle | | 1.984 (bench workload) | |
| fabric read to write-back latency | <= 15 cycles | | 13 (bench latency run, RTL) | 11, 13, 11, 13 for lanes 0 to 3 (gate-14) |
| snoop to response latency | <= 6 cycles | | 3 (bench latency run, RTL) | 3 in every lane (gate-14) |
| scan chains | <= 1,000 flops, every chain shifts | 16 chains of 504 or 505 | 24 chains of 783 | 88 chains, 51,052 flops, all shift (gate-14) |
| cells (locked plan) | <= 58,000 lane, 96,000 top | 28,895 synthesized, 35,951 placed | 48,311 synthesized, 79,537 placed (flow report) | |
| power, sustained workload | | 57.4 mW | 247.4 mW with the lanes | |

## Status

RTL is frozen at commit b93b4f9 (`runs/rtl-freeze.rst`), with coverage of 100% of lines and
branches in the lane and 99.76% and 99.41% in the top. Both levels are laid out on the outline
that the frozen netlist gives at 52% utilization and meet their die area goals; the top's GDS
holds the four lanes merged; the hand-off views are built by `make handoff` with a manifest;
the bus plan is in `doc/bus_plan.rst` (figures of rse_top-43) and the integration notes in
`doc/integration.rst` (figures of rse_lane-20 and rse_top-43, with the hand-off views of those runs made at commit 9480e2f and read back in part).

Closed: the lane's whole sign-off (rse_lane-20); the top's setup and hold at both corners in its
own sign-off (rse_top-43); flat timing in every mode and corner (flat-17); the spread-current
drop check (rse_top-43); the top's global routing without overflow (rse_top-43); the die area goals and the corrected planned sizes; the merge of the
lanes into the top's GDS, which passes design rule check and LVS; flat latency and scan shift
(gate-14).

Open (each is a row of `signoff/pending` with its figure and cause):

- The top's static drop by sign-off's analysis, 2.79% VDD and 2.25% VSS (rse_top-43) against the
  top's 1.7% share: the analysis draws each lane's whole current at one node of a strap near the
  lane's centre. `make top-drop` (scripts/top_drop.tcl) analyses the same layout and power with
  each lane's current spread along its straps and reads 1.50% and 0.96% on rse_top-43, and
  0.71% within 2 um of sign-off's VDD point (`runs/rse_top-43.rst`). This own check stands in
  until the analysis can take a block's current as spread.
- The lane's global routing leaves 9 tracks of overflow that detailed routing clears, none of
  it a whole track short, at the mouth of the slot between the south-east tag macro and its
  data macro (from 1,269 on this outline before the floorplan work, `runs/rse_lane-13.rst`, and
  15 in rse_lane-18). Over four draws of the placer this floorplan gives 9 to 22 tracks. Tag
  macros moved to the far end of the east data macros gave 1 track on one draw and 26 to 49
  on the other three (`runs/rse_lane-21.rst`), so that floorplan was not kept. The top's went from 333 tracks at the release through 8 in rse_top-36
  (the fabric ports' crossings of the north lanes' inner edges, cleared by the pin plan of
  rse_top-42) and 1 in rse_top-42 to none in rse_top-43.
- The lanes' registers are clocked 20.8 to 36.0 ps after the spine's at the slow corner
  (flat-17). The top's tree places the lanes' clock pins from their timing views, and the route
  stage times the inputs 40 ps late to cover the difference that flat timing sees.
- The mutant checks pass at their bars with three survivors that no test can catch: one changes
  only the free order in which a lane's parked lines leave, one needs a range of 2^32 - 1 pages
  and changes no output even then, and one is always overwritten before it is read
  (`runs/bench-01.rst`). The other three survivors of rse_top-28's sign-off now have tests, and
  the whole sign-offs of rse_lane-20 and rse_top-43 ran on that testbench.
- Sign-off's design rule check runs on a sample of windows (lane 40 of 198, top 236 of 1,178).
- With every line changed the engine sweeps only about 0.74 lines per cycle, because a full
  table turns beats into single-line re-reads; no target binds this case. The sustained rate
  of 1.95 depends on the fabric returning page bursts back to back (1.87 with beats of
  different IDs interleaved at random in the bench).

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, bus plan, review table, protocol models, outline and budgets |
| `rtl/` | SystemVerilog, one module per file: `rse_top.sv` and the spine units in `rtl/top/`, `rse_lane.sv` and its units in `rtl/lane/`, wrappers in `rtl/common/` |
| `models/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench and reference model (twelve runs) |
| `tests/` | unit benches (lane, registers, top smoke test, the bench's fabric model), the four-state reset check, the gate-level runs on the flat netlist (`tests/gate/`), bad-input cases for the project's own checks |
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
check, and a bad-input case of the floorplan check. The lane's steps and the top's run in two streams side by side, the top's synthesis waiting for the lane's placement. CI passed 10 of 10 steps on a clean checkout of commit 8d13a6c in 477 s, of ae386dd in 455 s, of dfd72b5 in 439 s, of f9ebe61 in 697 s, of 73b9267 in 699 s, of 0a2ee75 in 709 s and of 3c27239 in 621 s (two streams); with the steps one after another it took 658 s on 2301fb2 and 1,393 s on 1b611b7 with layout trials and mutant runs beside it. Other targets:

| target | what it does |
|---|---|
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-final`, `make top-final` | a level through clock tree, routing, GDS and (for the lane) its timing views and abstract |
| `make signoff` | both levels rebuilt to GDS, sign-off of the lane and then of the top, then the own checks (outside CI) |
| `make own-checks` | flat timing, clock arrivals and level figures (`flow/flat.mk`), the flat-netlist latency bench and scan shift simulation (`tests/gate.mk`), the top's drop with spread lane current, the bus report, and each of these refusing a bad input |
| `make handoff LANE_RUN=rse_lane-N TOP_RUN=rse_top-N` | the hand-off views of both levels and their manifest in `build/handoff` (after `make signoff`) |
| `make unit-sizes` | cells and registers of each lane and spine unit from a synthesis that keeps the units |
| `make model` | the Murphi models (installs the model checker) |
| `make fabric-check` | the bench's fabric model on its own: beats of one ID in AR order under falling latencies, the depth of single-line reads on one ID, and the beat orders and ID reuse it must refuse |
