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

<img src="doc/images/rse_top_placed.png" width="320" alt="rse_top placed: four lanes at the corners, the spine between them">

The block is **not signed off**. The lane is routed to GDS and passes its whole sign-off; the
top is routed to GDS with the four lanes merged, but has not passed sign-off. What is open is
listed under [Status](#status) and, item by item, in `signoff/pending`.

## Targets and results

Figures come from the runs named; each run has a record in `runs/`, and `runs/runs.csv` gives the commit it ran at. SRAM figures rest on the
kit's typical-only macro views, so they are estimates.

| target (specification) | limit | lane (`rse_lane`) | top (`rse_top`) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** (run rse_lane-11, commit 563825b) | not signed off: a whole run (rse_top-15) failed ir and gatesim before it was stopped |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +21.0 ps (rse_lane-11) | +14.5 ps (rse_top-14, sign-off slack check) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +6.0 ps at FF (rse_lane-11) | +3.7 ps (rse_top-14) |
| shift mode, 10 ns | >= 0 | +6.6 ns setup (rse_lane-11) | +6.07 ns setup (rse_top-13) |
| port budgets (fabric 400 ps, snoop 500 ps, AXI4-Lite 800 ps) | met | partition budgets, met (rse_lane-11) | met at every corner (rse_top-14) |
| SLVT share | <= 28% | 0% (rse_lane-11) | 5.2% (rse_top-14) |
| lane utilization at RTL freeze | 52% | 48.7% placed, 51.7% routed (rse_lane-11) | |
| channel between lanes | <= 10 um | | 9.64 um (rse_top-07 floorplan check) |
| reserved M7 tracks | no top shape | | clear on the routed wires (rse_top-14) |
| static IR drop | 0.8% lane, 1.7% top | 0.56% VDD, 0.46% VSS (rse_lane-11) | 2.18% VDD, 1.87% VSS, fed at the M9 pins only (rse_top-15) |
| throughput | >= 1.95 lines per cycle | 1.984 (bench workload run) | |
| fabric read to write-back latency | <= 15 cycles | 13 (bench latency run, RTL; 11 north, 13 south) | |
| snoop to response latency | <= 6 cycles | 3 (bench latency run, RTL) | |
| cells (estimate) | 20,000 lane, 18,000 top | 28,895 synthesized, 36,895 placed (rse_lane-11) | 48,072 synthesized, 65,261 placed (rse_top-14) |
| power, sustained workload | | 57.7 mW (rse_lane-11) | |

## Status

Closed at the lane: the RTL, the bench (twelve runs, about 5 s in Verilator, with sign-off's
mutant check passing at both levels at commit a840674), the lane's layout
to GDS with its hand-off views, and its whole sign-off (PASS, 27 checks). At the top: the spine
RTL, constraints, floorplan, pins, power grid, clock tree and routing to GDS with the lanes
merged, and the sign-off slack and electrical checks on the routed top.

Open, each listed in `signoff/pending` where a check measures it:

- The top has not passed a whole sign-off run. The one run so far (rse_top-15) was stopped
  after its drop check: the static drop is 2.18% on VDD against the top's 1.7% share, with the
  supply fed at the M9 pins because the bump sites are not yet given as sources, and gate
  simulation failed on two lane assertions that a random power-up state tripped. Those were
  removed, and gate simulation has not run again. DRC, mutants and the clock and constraint
  checks of the top did not run in it.
- Flat timing across both levels, the flat-netlist latency testbench per lane, the scan shift
  simulation through every chain and the bus plan are not yet written.
- The lane and the top are larger than the specification's estimates (see the table). The
  lane's DECODERS is at its floor of 2; the storage that the plan requires takes most of it.
- With every line changed the engine sweeps only about 0.27 lines per cycle, because a full
  table turns beats into single-line re-reads. No target binds this case.
- The sustained rate of 1.95 depends on the fabric returning page bursts back to back; with
  beats of different IDs interleaved at random it fell to 1.87 in the bench.
- Global routing of the lane leaves about 1,300 tracks of overflow at its two bank-channel
  mouths; detailed routing closes with no violation.
- The capability decode reads the stored fields as they are. A processor that stores
  capabilities XORed with the null capability's encoding would need that XOR undone first.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, review table, protocol models, lane outline and budgets |
| `rtl/` | SystemVerilog, one module per file: `rse_top.sv` and the spine units in `rtl/top/`, `rse_lane.sv` and its units in `rtl/lane/`, wrappers in `rtl/common/` |
| `models/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench and reference model (twelve runs) |
| `tests/` | unit benches (lane, registers, top smoke test), the four-state reset check, bad-input cases for the project's own checks |
| `model/` | Murphi models of the replay protocol (`make model`, outside CI) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts of each level, make includes `lane.mk` and `top.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, reserved M7 tracks, channels, reset four-state check) and the CI step runner |
| `signoff/` | sign-off configuration of each level, the locked limits (copied unchanged) and the pending list |
| `designs/` | design descriptions read by sign-off |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`,
OpenROAD, Verilator, Yosys, Python 3, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Build outputs go to `build/`, which may be a
link to a cache folder.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, the lane through
global placement with the floorplan check and an equivalence proof of the placed netlist
against the RTL, the early sign-off of both levels, the top's synthesis, the four-state reset
check, and a bad-input case of the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-final`, `make top-final` | a level through clock tree, routing, GDS and (for the lane) its hand-off views |
| `make signoff` | sign-off of the lane, then of the top (outside CI) |
| `make model` | the Murphi models (installs the model checker) |
