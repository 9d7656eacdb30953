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
levels to reach them (`runs/rse_top-43.rst`).

After the freeze, six defects found in verification were mended in the RTL, each first given a
test that failed on the frozen RTL (`runs/bench-02.rst`): capabilities are decoded as a
conforming processor stores them (XORed with the null capability's encoding), a lookup after a
failed fill fills again, a burst of misses no longer collapses the sweep rate, the locked read
stays within the stall bound of the integration notes in the three cases shown, a lane at four
decoders takes a line per cycle when each line's pointers share a region, and the lane's two
assertions are back. A second round
(`runs/bench-03.rst`) sends each port's `snp_done` messages in B order, within 34 cycles of the
B, gives the bank queues room for a whole line from three decoders on, answers the locked line
first from a returning fill and sends it first to the result port, and lets the locked line pass
the write-back queue's order. Both levels were then laid out again on the same outline and
floorplan: rse_lane-23 and rse_top-47, from the RTL of commit c922d39. The lane's timing views
are written after its sign-off from sign-off's own extraction of each corner, so that the top
reads the lane as sign-off timed it (`runs/rse_top-46.rst`). A scripted hold ECO on the routed
top then put one buffer ahead of each of three read data registers of port 0 that flat timing
read short of hold at the fast corner, which gives rse_top-48 (`runs/rse_top-48.rst`). The bench
gained two locked-read cases and a scattered-pointer rate case at the lane (`runs/bench-04.rst`).
The locked read's stall bound in the integration notes now counts the answers that a locked line
waits for when its lane's four fill slots are busy, from every capability that can wait on them
(150 to 175 cycles at two to four decoders), and CI holds every stall of the locked-read run
behind busy fill slots to it (`runs/bench-05.rst`).

The block is **not signed off**. The lane passes its whole sign-off (rse_lane-23, SIGNOFF PASS, `runs/rse_lane-23c.signoff.txt`, at commit 745a63c): setup +3.8 ps, hold +11.2 ps. The top's whole sign-off of rse_top-48 (`runs/rse_top-48b.signoff.txt`, at commit 72b5da2, and the same at 5a3cf2c) reads SIGNOFF OPEN with 28 checks passed: setup +37.6 ps, hold +5.2 ps, DRC, LVS and the lanes' clock pins pass. Its drop stays open under a `tool:` row, where sign-off's analysis draws each lane's whole current at one node (2.84% on VDD, the same when tried again on rse_top-47 and rse_top-48); the project's spread-current drop check passes at 1.54% on VDD and 0.98% on VSS. Flat timing passes in every mode and corner (flat-22), with hold at +3.3 ps at the fast corner. The flat-netlist latency and scan shift runs pass (gate-18, and the latency run again with the current bench, gate-19). Global routing ends with 42 tracks of overflow in the lane, which detailed routing clears, and none in the top. At four decoders, which the built design does not use, a lane misses its rate with scattered pointers (see Open below).

## Targets and results

Lane figures come from run rse_lane-23, top figures from run rse_top-48 with those lanes, flat
timing and level figures from run flat-22 and the flat-netlist benches from run gate-18 (records
in `runs/`, the run table in `runs/runs.csv`). Bench figures come from the sign-off runs. SRAM
figures rest on the kit's typical-only macro views, so they are estimates. The release's own
figures are in `runs/release-1.0.rst`.

| target (specification) | limit | lane (`rse_lane`, rse_lane-23) | top (`rse_top`, rse_top-48) | flat (top with four lanes) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks | **OPEN**: 28 pass, ir open under a `tool:` row | |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +3.8 ps | +37.6 ps (func, SS) | +3.9 ps (flat-22) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +11.2 ps at FF | +5.2 ps at FF | +3.3 ps at FF (flat-22) |
| shift mode, 10 ns | >= 0 | met | met | +6.0 ns setup, hold +3.9 ps at FF (flat-22) |
| port budgets (fabric 400 ps, snoop 500 ps, AXI4-Lite 800 ps) | met | partition budgets met | met (slack above) | see setup |
| die area (locked goal) | lane <= 19,382 um2, top <= 114,102 um2 | 19,382 um2 (108.108 x 179.280 um) | 114,098 um2 (308.232 x 370.170 um) | |
| SLVT share | <= 28% | 0% (flat-22) | 7.9% (flow) | |
| lane utilization at RTL freeze | 52% | 52% outline at the freeze; 55.0% at placement after the repairs (floorplan check); 60.7% of the core less the macros after routing (flat-21) | | |
| channel between lanes | <= 10 um | | 9.648 um (floorplan check) | |
| reserved M7 tracks | no top shape | | clear on the routed top | |
| static IR drop | 0.8% lane, 1.7% top, 2.5% in all | 0.66% (VSS; 0.42% VDD) | own check 1.54% VDD, 0.98% VSS; **sign-off's lumped-lane analysis 2.84%, 2.29%** (`tool:` row) | 2.20% VDD, 1.64% VSS (sum of the levels' own figures) |
| global route overflow | none before detailed routing | **42 tracks**, none a whole track short | none | |
| throughput | >= 1.95 lines per cycle | | 1.984 (bench workload); 1.988 after the dip of a burst of misses | |
| fabric read to write-back latency | <= 15 cycles | | 13 (bench latency run, RTL) | 11, 13, 11, 13 for lanes 0 to 3 (gate-18) |
| snoop to response latency | <= 6 cycles | | 3 (bench latency run, RTL) | 3 in every lane (gate-18) |
| scan chains | <= 1,000 flops, every chain shifts | 16 chains of at most 509 | 24 chains of 863 or 864 | 88 chains, 53,287 flops, all shift (gate-18) |
| cells (locked plan) | <= 58,000 lane, 96,000 top | 31,259 synthesized, 39,217 placed | 63,620 synthesized, 93,085 placed (flow, with the three ECO buffers) | |
| power, sustained workload | | 58.4 mW | 256.1 mW with the lanes | |

## Status

RTL was frozen at commit b93b4f9 (`runs/rtl-freeze.rst`) and then changed by the repairs of
`runs/bench-02.rst` and `runs/bench-03.rst`. Both levels are laid out on the outline that the
frozen netlist gave at 52% utilization and meet their die area goals; the top's GDS holds the
four lanes merged; the hand-off views of rse_lane-23 and rse_top-48 are built by `make handoff
LANE_RUN=rse_lane-23 TOP_RUN=rse_top-48` with a manifest (made at commit 5a3cf2c); the bus
plan is in `doc/bus_plan.rst` and the integration notes in `doc/integration.rst`. One ECO is
applied to the routed top, the hold ECO of `flow/top/eco_hold.tcl`, which the flow runs as a
stage of its own after the route stage (`make top-final`).

Closed: the lane's whole sign-off (rse_lane-23); every check of the top's sign-off but the drop
(rse_top-48), the minimum period at the lanes' clock pins included; flat setup and hold in every
mode and corner (flat-22); the die area goals; the merge of the lanes into the top's GDS; flat
latency and scan shift (gate-18); the repairs of `runs/bench-02.rst` and `runs/bench-03.rst`,
each with its test; CI's equivalence step (`runs/equiv-lane-23.rst`); the protocol models, whose
22 runs pass at commit 9be1b77 (`make model`, 4.5 minutes).

Open (each sign-off or own-check miss is a row of `signoff/pending` with its figure and cause):

- The top's static drop by sign-off's analysis, 2.84% VDD and 2.29% VSS (rse_top-48, the same on
  rse_top-47) against the top's 1.7% share: the analysis draws each lane's whole current at one
  node of a strap near the lane's centre. `make top-drop` (scripts/top_drop.tcl) analyses the same
  layout and power with each lane's current spread along its straps and reads 1.54% and 0.98%
  on rse_top-48. This own check stands in until the analysis can take a block's current as spread.
- The lane's global routing leaves 42 tracks of overflow (rse_lane-23; 10 in rse_lane-22) that
  detailed routing clears, none of it a whole track short, mostly at the mouth of the slot
  between the south-east tag macro and its data macro and along the bank channel's south edge.
  The second round of repairs added about 1,300 cells to the lane on the same outline. The
  floorplan trials of `runs/rse_lane-21.rst` (tag macros at the far end of the east data macros,
  a 40% blockage at the slot mouths) gave more overflow on the earlier RTL.
- Thin margins: the lane's setup slack is +3.8 ps at sign-off and +3.9 ps in flat timing, on the
  bank's path from `result_hit` to `result_lookup`, whose capture register is clocked 53 ps before
  its launch register; a setup target of +6 ps in the route stage's repair made it worse
  (`runs/rse_lane-24.rst`). The top's hold slack is +5.2 ps at sign-off, and flat hold at the fast
  corner is +3.3 ps at `f0_ruser[0]`, an input of the same register bank as the ECO's three.
- A lane at four decoders takes 0.826 lines per cycle, against 0.98, when each capability points
  into its own scattered region (lane bench `rate_scatter`, a listed miss). Four such lookups a
  cycle ask about one read a cycle of every single-port bank. This load gives the 0.733 reported
  for the RTL before the second round, which reads 1.000 with one region per line, as does the
  current RTL. Two and three decoders keep the rate under both loads (`runs/bench-04.rst`).
- Review of the changes by reading (`doc/design_review.rst`): T2's second B wait was reached in
  no bench run, before its mend or after, and a directed case found the write-back queue's
  alternating lane order keeps the locked line at or before the 16th grant; T3 and T4 are low
  and have no fix.
- Mutant survivors: in the lane's run (third sign-off of rse_lane-23), four: 14, 27, 90 and 97. In
  the top's run (rse_top-48), two: 1 and 22. Sign-off mutates the flattened netlist, so a mutant inside
  a loop changes one unrolled copy, and the two cases of `runs/bench-04.rst` were built for the
  copies that survived: lane 92 and top 14 are now killed. Survivors 22 (the page count's top bit,
  which no count can reach with a different outcome) and 90 (a parked capability's revoke bit,
  whose fill always matches while the word waits) were shown equivalent by reading the RTL. Lane
  27 and 97 change a locked line's stall by a few cycles within the bound, lane 14 the order in
  which filled slots are answered while the locked line holds slots back, and top 1 the order in
  which parked lines leave, which the specification leaves free; no test catches them yet.
- Sign-off's design rule check runs on a sample of windows (lane 40 of 198).
- With every line changed the engine sweeps 0.75 lines per cycle, because a full table turns
  beats into re-reads; no target binds this case. The sustained rate depends on the fabric
  returning page bursts back to back.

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
check, a bad-input case of the floorplan check, the lane unit bench, the fabric model's own check
the top bench's locked-read run at three and four decoders and the locked reads behind busy fill slots at two to four decoders. The lane's steps and the top's
run in two streams side by side, the top's synthesis waiting for the lane's placement. On a clean checkout of commit 72b5da2, CI
passed 14 of 14 steps in 572 s.
Other targets:

| target | what it does |
|---|---|
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-final`, `make top-final` | a level through clock tree, routing and GDS, the top with its hold ECO |
| `make lane-views` | the lane's timing views from its sign-off's extraction, and its abstract (after the lane's sign-off) |
| `make signoff` | both levels rebuilt to GDS, sign-off of the lane and then of the top, then the own checks (outside CI) |
| `make own-checks` | flat timing, clock arrivals and level figures (`flow/flat.mk`), the flat-netlist latency bench and scan shift simulation (`tests/gate.mk`), the top's drop with spread lane current, the bus report, and each of these refusing a bad input |
| `make handoff LANE_RUN=rse_lane-N TOP_RUN=rse_top-N` | the hand-off views of both levels and their manifest in `build/handoff` (after `make signoff`) |
| `make lane-bench` | the lane unit bench at two, three and four decoders, one case a run, with the assertion cases that must fail on their labels and the listed misses that must still fail (in CI) |
| `make fabric-check` | the testbench's fabric model checked on its own, including the cases it must refuse (in CI) |
| `make top-bench-decoders` | the top bench's `snoop_tracker` run, with the locked-read cases, at three and four decoders (in CI) |
| `make top-bench-lock-slots` | the locked read behind four busy fill slots at two to four decoders, seven fixed cases and drawn rounds, each stall held to the bound (in CI) |
| `make unit-sizes` | cells and registers of each lane and spine unit from a synthesis that keeps the units |
| `make model` | the Murphi models (installs the model checker) |
